# ============================================================================
# Makefile: levels, checks and hand-off views of Oamaru-DTC
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -ec
.DEFAULT_GOAL := all

# A stage that fails leaves no output that could pass for a result
.DELETE_ON_ERROR:

BUILD        := build
THREADS      ?= 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_COMMON  := $(CURDIR)/flow/common

empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = $(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))

# Sources of the design, as the design files list them
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TOP_RTL    := $(call json_files,design.json)

include tools/tools.mk

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the hashes of a stage's inputs and the words of its settings,
# and is written only when they change. A stage that depends on its stamp
# runs again on new content, never on a new date alone.
.PHONY: FORCE
FORCE:

define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ============================================================================
# Levels
# ============================================================================

include $(wildcard flow/*/rules.mk)
include scripts/rules.mk

.PHONY: all versions
all: $(LEVEL_TARGETS)

versions:
	@$(TOOL_VERSIONS)

# ============================================================================
# Model and cases
# ============================================================================

RECT_SLOTS := $(shell sed -n 's/.*RECT_SLOTS *= *\([0-9][0-9]*\);.*/\1/p' rtl/dtc_pkg.sv)

.PHONY: cases model-check
cases:
	python3 model/gen_expected.py --rect-slots $(RECT_SLOTS)

model-check:
	python3 -m pytest -q model/test_model.py
	python3 model/gen_expected.py --check --rect-slots $(RECT_SLOTS)

# ============================================================================
# Continuous integration
# ============================================================================

# Bench, coverage and mutants on the RTL at both levels, the tile through
# placement with its checks, proof and early sign-off, and the top's
# constraints on its netlist
.PHONY: bench-check tile-bench-check top-synth-early ci
bench-check:
	$(SIGNOFF) run signoff/dtc_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_bench -j 4

tile-bench-check:
	$(SIGNOFF) run signoff/dtc_tile.toml --only design,bench,coverage,mutants --out $(BUILD)/signoff/ci_tile_bench -j 4

top-synth-early: tile-views $(BUILD)/dtc_top/1_synth.v
	$(SIGNOFF) run signoff/dtc_top.toml --early $(BUILD)/dtc_top/1_synth.v --out $(BUILD)/signoff/ci_top_early

# The top routed on the tile's views, and the own checks that need no
# sign-off run. Each check runs in a make of its own, which finds the
# layout that the first one built.
TOP_CI_CHECKS := check-clamps scan-shift four-state tiles-off level-figures

.PHONY: top-ci
top-ci:
	@$(MAKE) --no-print-directory top-route
	@failed=0; \
	for check in $(TOP_CI_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# Three lanes run side by side, each at its own pinned thread count: the
# top's bench, the tile's bench and the ECO copy's, and the flow from the
# model through the routed top and the ECO stage with its proofs. Steps of
# a lane run in order, and every step runs.
CI_LANES := bench-check "tile-bench-check eco-bench-check" "model-check tile-ci top-synth-early top-ci eco-ci"
CI_LOGS  := $(BUILD)/ci

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS)
	@lane=0; \
	for steps in $(CI_LANES); do \
		lane=$$((lane + 1)); \
		( for step in $$steps; do \
			start=$$(date +%s); \
			if $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then \
				verdict=pass; else verdict=FAIL; fi; \
			echo "$$step $$verdict $$(( $$(date +%s) - start ))" >> $(CI_LOGS)/lane_$$lane.txt; \
		done ) & \
	done; \
	wait
	@passed=0; failed=0; \
	for log in $(CI_LOGS)/lane_*.txt; do \
		while read -r step verdict seconds; do \
			echo "=== $$step"; cat $(CI_LOGS)/$$step.log; \
			echo "=== $$step: $$verdict ($$seconds s)"; \
			if [ "$$verdict" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
		done < $$log; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq 8

# ============================================================================
# Release
# ============================================================================

# Both levels to GDS, release 1.1's top and the ECO on it, their sums
# against release 1.2's layouts, the whole sign-off of the tile, the top and
# the ECO, the own checks on the ECO's layout, and the release bars of the
# three. Every step runs, one sign-off at a time, and the last line counts
# them.
# make signoff RECORD=--record renews runs/signoff.csv in the whole runs. A
# release compares its figures with that record and can't write it.
SIGNOFF_JOBS := 12
RECORD       ?=

SIGNOFF_STEPS := \
	"tile-gds tile-views tile-picture top-final eco-final" \
	"layout-sums" \
	"SIGNOFF:signoff/dtc_tile.toml" \
	"SIGNOFF:signoff/dtc_top.toml" \
	"SIGNOFF:signoff/dtc_top_eco.toml" \
	"own-checks-eco" \
	"SIGNOFF:signoff/dtc_tile.toml --release --out $(BUILD)/signoff/dtc_tile.release" \
	"SIGNOFF:signoff/dtc_top.toml --release --out $(BUILD)/signoff/dtc_top.release" \
	"SIGNOFF:signoff/dtc_top_eco.toml --release --out $(BUILD)/signoff/dtc_top_eco.release"

# Later releases that change no layout keep those of release 1.2, byte for
# byte
LAYOUT_SUMS := runs/layouts_1.2.sha256

.PHONY: layout-sums
layout-sums:
	grep -v '^#' $(LAYOUT_SUMS) | (cd $(BUILD) && sha256sum --check --strict -)

.PHONY: signoff
signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		echo "=== $$step ($$(date -u +%H:%M:%S))"; \
		case "$$step" in \
			SIGNOFF:*--release*) command="$(SIGNOFF) run $${step#SIGNOFF:} -j $(SIGNOFF_JOBS)";; \
			SIGNOFF:*) command="$(SIGNOFF) run $${step#SIGNOFF:} -j $(SIGNOFF_JOBS) $(RECORD)";; \
			*)         command="$(MAKE) --no-print-directory $$step";; \
		esac; \
		if $$command; then \
			passed=$$((passed + 1)); echo "=== $$step: pass"; \
		else \
			failed=$$((failed + 1)); echo "=== $$step: FAIL"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed ($$(date -u +%H:%M:%S))"; \
	test $$failed -eq 0
