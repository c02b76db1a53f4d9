# ============================================================================
# g12.mk: the 1.2 GHz grade, clk_core at 833 ps
# ============================================================================

# The grade is the base grade's design on the base grade's floorplan (outline,
# pins and pin order, grid, bump map), implemented again at 833 ps in build
# folders of its own: make GRADE=g12 TARGET, or make g12-TARGET. The level
# rules read the names set here in place of their own. Specification,
# section 14.

GRADE_NAME := g12

# ============================================================================
# Tile
# ============================================================================

TILE        := $(BUILD)/dtc_tile_g12
TILE_DESIGN := designs/dtc_tile_g12.json
TILE_SDC    := constraints/dtc_tile_g12.func.sdc
TILE_MODES  := constraints/dtc_tile_g12.func.sdc constraints/dtc_tile.shift.sdc
TILE_CONFIG := signoff/dtc_tile_g12.toml

# RVT stays the main flavour; LVT and SLVT serve the paths that need them
TILE_VT := R L

# The base grade's outline, 49.572 x 74.520 um (release 1.4), so that the
# grade's tile is a drop-in in the top's column
TILE_FLOORPLAN = CORE_UTILIZATION=58        CORE_ASPECT_RATIO=1.5 \
                 DIE_WIDTH=49.572           DIE_HEIGHT=74.520 \
                 PIN_LAYER_HORIZONTAL=M4    PIN_LAYER_VERTICAL=M5 \
                 TAP_CELL=TAPCELL_ASAP7_75t_R TAP_DISTANCE=25

# ============================================================================
# Top
# ============================================================================

TOP        := $(BUILD)/dtc_top_g12
TOP_TILE   := $(TILE)
TOP_SDC    := constraints/dtc_top_g12.func.sdc
TOP_MODES  := constraints/dtc_top_g12.func.sdc constraints/dtc_top_g12.shift.sdc
TOP_CONFIG := signoff/dtc_top_g12.toml
TOP_VT     := R L SL

# The buffer that clocks the egress's east_data registers later
TOP_LATE_BUFFER ?= BUFx2_ASAP7_75t_SL

# Hold repair margin before the ECO: the ECO's 12 ps and the 1.3 ps by
# which estimates read hold better than the extraction (run 041). The ECO
# repairs what is left on extracted wires, so no more is padded here.
TOP_HOLD_MARGIN ?= 13.3

# Clock and repair, with the west bus and chain inputs not padded (flat
# timing counts their budgets from the top's own reference registers), and
# hold repaired only below its margin
TOP_CLOCK = \
	TIMING_CORNERS="SS FF" \
	CLOCK_WIRE_LAYER=M5 \
	SPINE_BUFFER=BUFx16f_ASAP7_75t_L \
	SPINE_LAYERS=M6-M7 \
	TRUNK_STEP=160 \
	SPINE_FANOUT=4 \
	PAD_BUFFER=BUFx4_ASAP7_75t_L \
	PAD_MAX=12 \
	TILE_CLOCK_LEAD=0 \
	CTS_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" \
	CTS_ROOT_BUFFER=BUFx16f_ASAP7_75t_L \
	CTS_MAX_SKEW=25 \
	CTS_MAX_SLEW=50 \
	FAB_MAX_SKEW=20 \
	CTS_CLUSTER_SIZE=24 \
	CTS_CLUSTER_DIAMETER=30 \
	SETUP_MARGIN=30 \
	HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	HOLD_UNCERTAINTY=8 \
	HOLD_BY_UNCERTAINTY=1 \
	PORT_HOLD_EXTRA=0 \
	PORT_HOLD_PORTS="west_valid* west_data* west_req_ready west_cancel_ack east_ready" \
	PORT_HOLD_CHAINS=38 \
	LATE_REGISTERS="u_egress.east_data*" \
	LATE_BUFFER=$(TOP_LATE_BUFFER)

# The routed top's repair puts LVT and then SLVT on the cells of paths
# below its setup margin before it sizes and buffers
TOP_ECO = ECO_SETUP_MARGIN=22 ECO_HOLD_MARGIN=12 ECO_ROUNDS=3 ECO_FLAVOUR_STEPS="R:L L:SL"

FLAT_SHARED_REFERENCE := 1

# ============================================================================
# Spare stages
# ============================================================================

# The spare stages of release 1.4 on the grade's routed tile and top
TILE_SPARES      := $(BUILD)/dtc_tile_g12_spares
TOP_SPARES       := $(BUILD)/dtc_top_g12_spares
TOP_SPARES_START := $(TOP)/5_4_eco
ECO_VT           := $(TOP_VT)
ECO_LEFS          = $(TOP_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
ECO_KIT_GDS       = $(foreach vt,$(ECO_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# ============================================================================
# Own checks
# ============================================================================

CHECKS             := $(BUILD)/checks_g12
CHECK_DESIGN       := designs/dtc_top_g12.json
CHECK_SDC_dtc_tile := dtc_tile_g12
CHECK_SDC_dtc_top  := dtc_top_g12
CHECK_PERIOD_ARGS  := +period_ns=0.833

# The grade's slack limits hold in flat timing too (specification,
# section 14.4)
FLAT_SETUP_FLOOR_PS := 15
FLAT_HOLD_FLOOR_PS  := 10

# ============================================================================
# Hand-off
# ============================================================================

# The grade's spare top and spare tile go to the integrator in a folder
# beside the base grade's. The sequential views of its constraints are
# those of its own check folder.
HANDOFF         := $(BUILD)/handoff_g12
HANDOFF_LIBERTY := $(CHECKS)/liberty

# ============================================================================
# RTL and testbench copy
# ============================================================================

# rtl/ and tb/ hold the base grade, SRAM clock gates included. The grade's
# copy takes its own patches, in order; a patch that does not apply cleanly
# fails the copy.
GRADE_COPY    := $(BUILD)/g12
GRADE_PATCHES := eco/g12_rtl.patch eco/g12_tb.patch
TOP_DESIGN    := designs/dtc_top_g12.json

$(GRADE_COPY)/stamps/copy: $(BASE_RTL) $(wildcard tb/*.sv) $(GRADE_PATCHES) FORCE
	$(call stamp,$(GRADE_PATCHES))

$(GRADE_COPY)/manifest.txt: $(GRADE_COPY)/stamps/copy
	@rm -rf $(GRADE_COPY)/rtl $(GRADE_COPY)/tb
	@mkdir -p $(GRADE_COPY)
	@cp -r rtl tb $(GRADE_COPY)/
	@for patch in $(GRADE_PATCHES); do \
		patch -p1 --forward --no-backup-if-mismatch --reject-file=- -d $(GRADE_COPY) < $$patch \
			|| { echo "g12: $$patch does not apply"; exit 1; }; \
	done
	@cd $(GRADE_COPY) && sha256sum rtl/* tb/* > manifest.txt.new && mv manifest.txt.new manifest.txt
	@echo "g12: copy patched with $(GRADE_PATCHES)"

$(patsubst rtl/%,$(GRADE_COPY)/rtl/%,$(BASE_RTL)): $(GRADE_COPY)/manifest.txt ;
$(patsubst tb/%,$(GRADE_COPY)/tb/%,$(wildcard tb/*.sv)): $(GRADE_COPY)/manifest.txt ;

.PHONY: copy
copy: $(GRADE_COPY)/manifest.txt

# ============================================================================
# Late PMIC case
# ============================================================================

# The power run with its wake cut by a core reset and a PMIC that answers
# late, in the simulator at the grade's period, on copies of the patched
# sources: unchanged, and with PMIC_OFF_CYCLES set back to the base grade's
# 1,024. The clean copy must pass. The planted copy must print the PMIC
# model's message, BENCH FAIL and no BENCH PASS.
PMIC_PLANTED         := $(GRADE_COPY)/planted
PMIC_PLANTED_CASES   := none pmic-guard-short=rtl/dtc_pkg.sv
PMIC_PLANTED_TEST    := +test=power +late_pmic_ns=900
PMIC_PLANTED_MESSAGE := pmic_sw_req rose before the PMIC answered its fall
PMIC_PERIOD_NS        = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(TOP_DESIGN))
PMIC_SIM_FILES        = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	print(" ".join(d["files"] + d["bench"]["files"]))' $(TOP_DESIGN))

.PHONY: pmic-planted
pmic-planted: copy $(CHECKS)/cells/asap7_cells.v
	@grep -qF -- '"$(PMIC_PLANTED_TEST)"' $(TOP_DESIGN) \
		|| { echo "pmic-planted: $(TOP_DESIGN) has no run $(PMIC_PLANTED_TEST)"; exit 1; }
	@failed=0; \
	for case in $(PMIC_PLANTED_CASES); do \
		name=$${case%%=*}; folder=$(PMIC_PLANTED)/$$name; log=$$folder/bench.log; \
		rm -rf $$folder && mkdir -p $$folder && cp -r $(GRADE_COPY)/rtl $(GRADE_COPY)/tb $$folder/; \
		if [ "$$name" != none ]; then python3 tests/faults/plant.py $$name $$folder/$${case#*=} || exit 1; fi; \
		status=0; \
		$(call simulate,dtc_tb,$(CHECKS)/cells/asap7_cells.v $(subst $(GRADE_COPY)/,$$folder/,$(PMIC_SIM_FILES)),$$log,\
			1,,DTC_SRAM_CLOCK_CHECK,$(PMIC_PLANTED_TEST) +period_ns=$(PMIC_PERIOD_NS)) || status=$$?; \
		grep -E 'late acknowledge|answered its fall|^BENCH' $$log || tail -5 $$log; \
		if [ "$$name" = none ]; then \
			if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "pmic-planted: $$name passes, exit $$status"; \
			else echo "pmic-planted: $$name fails, exit $$status"; failed=$$((failed + 1)); fi; \
		elif grep -q '$(PMIC_PLANTED_MESSAGE)' $$log && grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log; then \
			echo "pmic-planted: $$name caught, exit $$status"; \
		else \
			echo "pmic-planted: $$name not caught, exit $$status"; failed=$$((failed + 1)); \
		fi; \
	done; \
	test $$failed -eq 0

# ============================================================================
# Planted flat timing cases
# ============================================================================

# The functional mode at FF on the spare top with the spare tile, as the
# own checks time it, must pass. Two readings of the same layout must then
# fail on the hold floor alone: with every budget counted from the mean
# arrival of all port registers, the tiles' too, as the base grade counts
# them, and as checked against a hold floor FLAT_PLANTED_STEP_PS above the
# hold that the passing case read.
FLAT_PLANTED          = $(CHECKS)_spares/flat_timing/planted
FLAT_PLANTED_RUN     := func_FF
FLAT_PLANTED_STEP_PS := 0.1
FLAT_PLANTED_LINE    := ^FAIL: hold slack [-+0-9.]* ps is below its floor of

# $(call flat_planted,CASE,SETTINGS)
flat_planted = $(MAKE) --no-print-directory flat-timing-$(FLAT_PLANTED_RUN) $(SPARE_CHECKS) \
	FLAT=$(FLAT_PLANTED)/$(1) $(2) > $(FLAT_PLANTED)/$(1).log 2>&1

# $(call flat_caught,CASE): the case failed on one line, its hold floor's
flat_caught = grep -E '^(  (setup|hold) |FAIL|FLAT)' $(FLAT_PLANTED)/$(1).log; \
	test "$$(grep -c '^FAIL' $(FLAT_PLANTED)/$(1)/$(FLAT_PLANTED_RUN).txt)" -eq 1 \
	&& grep -q '$(FLAT_PLANTED_LINE)' $(FLAT_PLANTED)/$(1)/$(FLAT_PLANTED_RUN).txt \
	&& grep -qx 'FLAT FAIL' $(FLAT_PLANTED)/$(1)/$(FLAT_PLANTED_RUN).txt \
	|| { echo "$@: the $(1) case did not fail on its hold floor alone"; exit 1; }

.PHONY: flat-planted
flat-planted:
	@rm -rf $(FLAT_PLANTED) && mkdir -p $(FLAT_PLANTED)
	@$(call flat_planted,clean,) || { cat $(FLAT_PLANTED)/clean.log; echo "$@: the clean case failed"; exit 1; }
	@grep -E '^(  (setup|hold) |FLAT)' $(FLAT_PLANTED)/clean.log
	@if $(call flat_planted,mean,FLAT_SHARED_REFERENCE=); then \
		cat $(FLAT_PLANTED)/mean.log; echo "$@: the mean case passed"; exit 1; fi
	@$(call flat_caught,mean)
	@hold=$$(awk '$$1 == "hold" { print $$2 }' $(FLAT_PLANTED)/clean/$(FLAT_PLANTED_RUN).txt); \
	floor=$$(awk -v hold="$$hold" -v step=$(FLAT_PLANTED_STEP_PS) 'BEGIN { printf "%.1f", hold + step }'); \
	echo "$@: hold floor raised to $$floor ps"; \
	if $(call flat_planted,raised,FLAT_HOLD_FLOOR_PS=$$floor); then \
		cat $(FLAT_PLANTED)/raised.log; echo "$@: the raised floor passed"; exit 1; fi
	@$(call flat_caught,raised)
	@echo "flat-planted: both planted cases fail on the hold floor"

# ============================================================================
# Continuous integration
# ============================================================================

# The grade's tile placed, with its checks, proof and early sign-off, the
# tile routed for the views that the top's synthesis reads, and the top
# synthesized and placed with its checks and early sign-off
.PHONY: grade-ci
grade-ci: tile-ci top-checks top-early
	$(SIGNOFF) run $(TOP_CONFIG) --early $(TOP)/1_synth.v --out $(BUILD)/signoff/ci_g12_top_early

# ============================================================================
# SRAM clocks
# ============================================================================

# Each macro's clock arrival, its inputs' and read paths' slack and its
# synthesized gate's enable slack, one corner a session, on the routed
# top's extraction (the table of release 1.2's ECO, for one layout)
GRADE_CLOCKS       = $(CHECKS)/sram_clocks
GRADE_CLOCK_LAYOUT = $(CHECK_TOP)/$(CHECK_TOP_STAGE)

sram-clock-table: private override THREADS := 2

.PHONY: sram-clock-table
sram-clock-table:
	@$(MAKE) --no-print-directory $(CHECK_SEQ_LIBS)
	@$(call need,$(GRADE_CLOCK_LAYOUT).def $(GRADE_CLOCK_LAYOUT).spef $(CHECK_TILE)/dtc_tile_SS.lib $(CHECK_TILE)/dtc_tile_FF.lib)
	@rm -rf $(GRADE_CLOCKS) && mkdir -p $(GRADE_CLOCKS)
	@for corner in SS FF; do \
		$(CHECK_LAYOUT) CORNER=$$corner DEF=$(GRADE_CLOCK_LAYOUT).def SPEF=$(GRADE_CLOCK_LAYOUT).spef \
			MACRO_LEFS="$(CHECK_TOP_LEFS)" LIBERTY="$(call check_liberty,$${corner}) $(CHECK_TILE)/dtc_tile_$${corner}.lib" \
			SDC=$(TOP_SDC) OUTPUT=$(GRADE_CLOCKS)/$(GRADE_NAME)_$$corner.tsv \
			$(call openroad,scripts/sram_clocks.tcl,$(GRADE_CLOCKS)/$(GRADE_NAME)_$$corner.log) \
			|| { tail -20 $(GRADE_CLOCKS)/$(GRADE_NAME)_$$corner.log; exit 1; }; \
	done
	python3 scripts/sram_clock_table.py --folder $(GRADE_CLOCKS) --layout $(GRADE_NAME) --out $(GRADE_CLOCKS)/table.rst
	@cat $(GRADE_CLOCKS)/table.rst
