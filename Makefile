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

# Speed grade: empty for the base grade at 943 ps, or the name of a grade
# file in flow/grades/, which sets the period's constraints, the RTL copy,
# the build folders and the settings that differ before the level rules
# read them. The levels of a grade are made by make GRADE=NAME, or by the
# targets NAME-TARGET below.
GRADE    ?=
BASE_RTL := $(call json_files,design.json)
ifneq ($(GRADE),)
include flow/grades/$(GRADE).mk
endif

# The RTL that this grade's top synthesizes
TOP_DESIGN ?= design.json
TOP_RTL    := $(call json_files,$(TOP_DESIGN))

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

# The SRAM clock gate ECO on release 1.1's top and metal revision 02 on its
# spare top are stages of neither grade, since both tops synthesize the
# gates. Their rules, scripts and patches stay, and build at release 1.4
# (commit bb77c3e).
RETIRED_RULES := flow/dtc_top_eco/rules.mk flow/dtc_top_metal/rules.mk
include $(filter-out $(RETIRED_RULES),$(wildcard flow/*/rules.mk))
include scripts/rules.mk

# Targets of a grade from the base make: g12-tile-gds is make GRADE=g12
# tile-gds
GRADES := $(patsubst flow/grades/%.mk,%,$(wildcard flow/grades/*.mk))
ifeq ($(GRADE),)
$(foreach grade,$(GRADES),$(eval $(grade)-%: ; @$$(MAKE) --no-print-directory GRADE=$(grade) $$*))
endif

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

# The 1.2 GHz grade's benches at 833 ps: the top's on its patched copy,
# with the late PMIC case on a copy planted with the base grade's PMIC
# count, and the tile's
.PHONY: g12-bench-check g12-tile-bench-check
g12-bench-check:
	@$(MAKE) --no-print-directory GRADE=g12 copy
	$(SIGNOFF) run signoff/dtc_top_g12.toml --only lock,design,bench --out $(BUILD)/signoff/ci_g12_bench -j 4
	@$(MAKE) --no-print-directory GRADE=g12 pmic-planted

g12-tile-bench-check:
	$(SIGNOFF) run signoff/dtc_tile_g12.toml --only design,bench --out $(BUILD)/signoff/ci_g12_tile_bench -j 4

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

# Four lanes run side by side, each at its own pinned thread count: the
# top's bench, the tile's bench, the flow from the model through the routed
# top and the spare stages of both levels, and the 1.2 GHz grade's benches
# with the PMIC plant and its flow through placement at both levels. The
# grade's routing, spare stages and sign-off are make signoff's. Steps of a
# lane run in order, and every step runs.
CI_LANES := bench-check tile-bench-check \
            "model-check tile-ci top-synth-early top-ci tile-spares top-spares" \
            "g12-bench-check g12-tile-bench-check g12-grade-ci"
CI_STEPS := 11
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
	test $$failed -eq 0 && test $$passed -eq $(CI_STEPS)

# ============================================================================
# Release
# ============================================================================

# Both grades to GDS through their stages, the base grade's tiles and the
# 1.2 GHz grade's layouts held to their committed sums, both hand-offs and
# the drop-in check, and for each grade the whole sign-off of the routed
# tile and top, the whole and release runs of the spare tile and spare top,
# the own checks on the spare top and the DRC of the windows that the whole
# runs' drc draws did not reach. Steps run in order, and every step runs. A
# step of several parts joined by | runs them side by side; only one of
# them is a sign-off run. The last line counts the parts. make signoff
# RECORD=--record renews runs/signoff.csv in the whole runs. A release
# compares its figures with that record and can't write it.
SIGNOFF_JOBS     := 12
SIGNOFF_DRC_JOBS := 8
RECORD           ?=

SIGNOFF_BUILD := tile-gds tile-views tile-picture top-final tile-spares top-spares drc-rest-stock-block \
                 g12-tile-gds g12-tile-views g12-top-final g12-tile-spares g12-top-spares

SIGNOFF_STEPS := \
	"$(SIGNOFF_BUILD)" \
	"layout-sums" \
	"handoff g12-handoff grade-dropin grade-dropin-planted" \
	"SIGNOFF:signoff/dtc_tile.toml" \
	"SIGNOFF:signoff/dtc_top.toml" \
	"SIGNOFF:signoff/dtc_tile_spares.toml" \
	"SIGNOFF:signoff/dtc_top_spares.toml" \
	"own-checks-spares|drc-rest-dtc_tile_spares" \
	"SIGNOFF:signoff/dtc_tile_spares.toml --release --out $(BUILD)/signoff/dtc_tile_spares.release" \
	"SIGNOFF:signoff/dtc_top_spares.toml --release --out $(BUILD)/signoff/dtc_top_spares.release|drc-rest-dtc_top_spares DRC_REST_JOBS=$(SIGNOFF_DRC_JOBS)" \
	"SIGNOFF:signoff/dtc_tile_g12.toml" \
	"SIGNOFF:signoff/dtc_top_g12.toml" \
	"SIGNOFF:signoff/dtc_tile_g12_spares.toml" \
	"SIGNOFF:signoff/dtc_top_g12_spares.toml" \
	"g12-own-checks-spares|drc-rest-dtc_tile_g12_spares" \
	"SIGNOFF:signoff/dtc_tile_g12_spares.toml --release --out $(BUILD)/signoff/dtc_tile_g12_spares.release" \
	"SIGNOFF:signoff/dtc_top_g12_spares.toml --release --out $(BUILD)/signoff/dtc_top_g12_spares.release|drc-rest-dtc_top_g12_spares DRC_REST_JOBS=$(SIGNOFF_DRC_JOBS)"

# Every later release keeps the base grade's tiles of releases 1.2 and 1.4
# and the 1.2 GHz grade's tiles of release 1.5, byte for byte. The tops of
# both grades are laid out anew on the mended RTL, so the lines of the
# earlier tops (dtc_top, dtc_top_eco and dtc_top_spares of releases 1.2 and
# 1.4, dtc_top_g12 and dtc_top_g12_spares of release 1.5) are left out of
# the check, and the files keep them as those releases' record. The new
# tops are held to the sums of release 1.6's layouts.
LAYOUT_SUMS    := runs/layouts_1.2.sha256 runs/layouts_1.4.sha256 runs/layouts_1.5.sha256
LAYOUT_NEW_TOP := dtc_top dtc_top_eco dtc_top_spares dtc_top_g12 dtc_top_g12_spares
LAYOUT_SUMS_16 := runs/layouts_1.6.sha256

.PHONY: layout-sums
layout-sums:
	{ cat $(LAYOUT_SUMS) | grep -v '^#' | grep -v -E ' ($(subst $(space),|,$(LAYOUT_NEW_TOP)))/'; \
	  grep -v '^#' $(LAYOUT_SUMS_16); } | (cd $(BUILD) && sha256sum --check --strict -)

# $(call signoff_steps,STEPS)
define signoff_steps
	@passed=0; failed=0; \
	for step in $(1); do \
		echo "=== $$step ($$(date -u +%H:%M:%S))"; \
		IFS='|' read -ra parts <<< "$$step"; \
		for part in "$${parts[@]}"; do \
			case "$$part" in \
				SIGNOFF:*--release*) command="$(SIGNOFF) run $${part#SIGNOFF:} -j $(SIGNOFF_JOBS)";; \
				SIGNOFF:*) command="$(SIGNOFF) run $${part#SIGNOFF:} -j $(SIGNOFF_JOBS) $(RECORD)";; \
				*)         command="$(MAKE) --no-print-directory $$part";; \
			esac; \
			if [ $${#parts[@]} -gt 1 ]; then \
				log=$(BUILD)/signoff_step_$$(echo "$$part" | tr -c 'A-Za-z0-9_.-' '_').log; \
				echo "=== $$part: beside, in $$log"; \
				( $$command > $$log 2>&1; echo $$? > $$log.status ) & \
			elif $$command; then \
				passed=$$((passed + 1)); echo "=== $$part: pass"; \
			else \
				failed=$$((failed + 1)); echo "=== $$part: FAIL"; \
			fi; \
		done; \
		if [ $${#parts[@]} -gt 1 ]; then \
			wait; \
			for part in "$${parts[@]}"; do \
				log=$(BUILD)/signoff_step_$$(echo "$$part" | tr -c 'A-Za-z0-9_.-' '_').log; \
				tail -5 $$log; \
				if [ "$$(cat $$log.status 2>/dev/null)" = 0 ]; then \
					passed=$$((passed + 1)); echo "=== $$part: pass"; \
				else \
					failed=$$((failed + 1)); echo "=== $$part: FAIL"; \
				fi; \
			done; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed ($$(date -u +%H:%M:%S))"; \
	test $$failed -eq 0
endef

.PHONY: signoff
signoff:
	$(call signoff_steps,$(SIGNOFF_STEPS))
