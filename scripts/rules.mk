# ============================================================================
# rules.mk: the project's own checks beside sign-off
# ============================================================================

CHECKS        ?= $(BUILD)/checks
CHECK_THREADS := 4
CHECK_TILE    := $(TILE)
CHECK_TOP     := $(TOP)
CHECK_VT      := R L SL
CHECK_SEED    ?= 1
CHECK_SDC_DIR ?= constraints

# Constraints of each level by name, a grade's own where it has them
CHECK_SDC_dtc_tile ?= dtc_tile
CHECK_SDC_dtc_top  ?= dtc_top

# Targets: eight tiles of 231 outputs, the Vt mix, the channels between
# tiles and the west channel before the tile column (specification, section 12.2)
CLAMP_COUNT     := 1848
SLVT_LIMIT_PCT  := 35
CHANNEL_MAX_UM  := 10
WEST_GAP_MAX_UM := 4.32

# The top's last stage, else its routed or placed layout
CHECK_TOP_STAGE   ?= $(firstword $(foreach stage,$(TOP_LAST_STAGE) 5_3_route 3_3_place,$(if $(wildcard $(CHECK_TOP)/$(stage).v),$(stage))))
CHECK_TOP_NETLIST ?= $(CHECK_TOP)/$(CHECK_TOP_STAGE).v
CHECK_TOP_DEF     ?= $(CHECK_TOP)/$(CHECK_TOP_STAGE).def
CHECK_TOP_SPEF    ?= $(CHECK_TOP)/$(CHECK_TOP_STAGE).spef
CHECK_TOP_REPORT  ?= $(CHECK_TOP)/reports/$(CHECK_TOP_STAGE).txt

# The tile's final layout and its sign-off run
CHECK_TILE_STAGE   ?= $(TILE_LAST_STAGE)
CHECK_TILE_NETLIST ?= $(CHECK_TILE)/$(CHECK_TILE_STAGE).v
CHECK_TILE_DEF     ?= $(CHECK_TILE)/$(CHECK_TILE_STAGE).def
CHECK_TILE_SPEF    ?= $(CHECK_TILE)/$(CHECK_TILE_STAGE).spef
CHECK_TILE_RUN     ?= $(BUILD)/signoff/$(notdir $(TILE))

# The RTL and testbench that the simulations of a layout run with: a
# patched copy's for a layout of changed logic
CHECK_DESIGN ?= design.json

# The core period of the simulations, a grade's own where it sets one; the
# benches' default is the base grade's
CHECK_PERIOD_ARGS ?=
CHECK_BENCH   = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(CHECK_DESIGN))

CHECK_SRAM_LEF  := $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
CHECK_SRAM_LIB  := $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
CHECK_TOP_LEFS   = $(CHECK_TILE)/dtc_tile.lef $(CHECK_SRAM_LEF)
CHECK_LAYOUT     = PLATFORM_DIR=$(PLATFORM_DIR) VT_LIST="$(CHECK_VT)"

# Every check runs on four threads.
check-clamps scan-shift-tile scan-shift-top four-state tiles-off flat-timing-% level-figures: private override THREADS := $(CHECK_THREADS)

# A check that can't find its input fails.
# $(call need,FILES)
need = for file in $(1); do test -s "$$file" || { echo "$@: $$file is missing"; exit 1; }; done

# ============================================================================
# Kit views for the checks
# ============================================================================

# The kit's cell models, with a clock-to-output delay on flops and the LVT
# and SLVT names
$(CHECKS)/cells/asap7_cells.v: tests/netlist/cell_models.tcl
	@mkdir -p $(@D)
	tclsh tests/netlist/cell_models.tcl $(PLATFORM_DIR)/verilog/stdcell $@

# OpenSTA passes no rising edge through a clock gate whose enable or test
# enable is held at 1 by case analysis, so the arc's condition is taken out
# of a copy of the sequential views. Without it every register behind a
# clock gate is untimed in shift mode.
$(CHECKS)/liberty/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@
	@test $$(grep -c 'when : "(ENA)' $@) -eq 0

# $(call check_liberty,CORNER): cell views of every flavour and the SRAM's
check_liberty = $(foreach vt,RVT LVT SLVT,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(CHECKS)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(CHECK_SRAM_LIB)

CHECK_SEQ_LIBS = $(foreach corner,SS FF,$(foreach vt,RVT LVT SLVT,$(CHECKS)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

# ============================================================================
# Clamps
# ============================================================================

.PHONY: check-clamps
check-clamps:
	@mkdir -p $(CHECKS)/clamps
	@rm -f $(CHECKS)/clamps/report.txt
	@$(call need,$(CHECK_TOP_NETLIST) $(CHECK_TOP_LEFS))
	@$(CHECK_LAYOUT) MACRO_LEFS="$(CHECK_TOP_LEFS)" NETLIST=$(CHECK_TOP_NETLIST) CLAMP_COUNT=$(CLAMP_COUNT) \
		REPORT=$(CHECKS)/clamps/report.txt \
		$(call openroad,scripts/check_clamps.tcl,$(CHECKS)/clamps/check_clamps.log) \
		|| { cat $(CHECKS)/clamps/report.txt 2>/dev/null || tail -20 $(CHECKS)/clamps/check_clamps.log; exit 1; }
	@cat $(CHECKS)/clamps/report.txt
	@grep -q '^CLAMPS PASS' $(CHECKS)/clamps/report.txt

# ============================================================================
# Scan shift
# ============================================================================

SCAN := $(CHECKS)/scan_shift

# The netlists as stitched, before the clock tree, routing and any ECO
CHECK_TILE_START    ?= $(CHECK_TILE)
CHECK_TILE_STITCHED ?= $(CHECK_TILE_START)/3_3_place.v
CHECK_TILE_CHAINS   ?= $(CHECK_TILE_START)/reports/scan_chains.txt
CHECK_TOP_START     ?= $(CHECK_TOP)
CHECK_TOP_STITCHED  ?= $(CHECK_TOP_START)/3_3_place.v
CHECK_TOP_CHAINS    ?= $(CHECK_TOP_START)/reports/scan_chains.txt

# $(call scan_trace,LEVEL,NETLIST,LEFS,CHAIN_REPORT,FOLDER,ORDER_REFERENCE)
scan_trace = $(CHECK_LAYOUT) LEVEL=$(1) NETLIST=$(2) MACRO_LEFS="$(3)" CHAIN_REPORT=$(4) \
	TILE_TABLE=$(SCAN)/tile/chains.txt CHAIN_TABLE=$(5)/chains.txt CHAIN_INCLUDE=$(5)/scan_chains.svh \
	CHAIN_ORDER=$(5)/order.txt $(if $(6),ORDER_REFERENCE=$(6)) \
	$(call openroad,scripts/scan_shift.tcl,$(5)/trace.log) || { tail -20 $(5)/trace.log; exit 1; }

# $(call scan_check,FOLDER): the simulation ran to its verdict and passed
scan_check = grep -q '^SCAN PASS' $(1)/simulation.log || { tail -30 $(1)/simulation.log; exit 1; }

.PHONY: scan-shift scan-shift-tile scan-shift-top
scan-shift-tile: $(CHECKS)/cells/asap7_cells.v
	@rm -rf $(SCAN)/tile
	@mkdir -p $(SCAN)/tile/stitched
	@$(call need,$(CHECK_TILE_NETLIST) $(CHECK_TILE_STITCHED) $(CHECK_TILE_CHAINS))
	@$(call scan_trace,dtc_tile,$(CHECK_TILE_STITCHED),,$(CHECK_TILE_CHAINS),$(SCAN)/tile/stitched)
	@$(call scan_trace,dtc_tile,$(CHECK_TILE_NETLIST),,$(CHECK_TILE_CHAINS),$(SCAN)/tile,$(SCAN)/tile/stitched/order.txt)
	@$(call simulate,scan_shift_tb,tests/netlist/scan_shift_tb.sv $(CHECKS)/cells/asap7_cells.v $(CHECK_TILE_NETLIST),\
		$(SCAN)/tile/simulation.log,$(CHECK_SEED),$(SCAN)/tile) \
		|| { tail -30 $(SCAN)/tile/simulation.log; exit 1; }
	@$(call scan_check,$(SCAN)/tile)
	@grep -E '^(chain|SCAN)' $(SCAN)/tile/simulation.log

scan-shift-top: scan-shift-tile
	@rm -rf $(SCAN)/top
	@mkdir -p $(SCAN)/top/stitched
	@$(call need,$(CHECK_TOP_NETLIST) $(CHECK_TOP_STITCHED) $(CHECK_TOP_CHAINS))
	@$(call scan_trace,dtc_top,$(CHECK_TOP_STITCHED),$(CHECK_TOP_LEFS),$(CHECK_TOP_CHAINS),$(SCAN)/top/stitched)
	@$(call scan_trace,dtc_top,$(CHECK_TOP_NETLIST),$(CHECK_TOP_LEFS),$(CHECK_TOP_CHAINS),$(SCAN)/top,$(SCAN)/top/stitched/order.txt)
	@$(call simulate,scan_shift_tb,tests/netlist/scan_shift_tb.sv $(CHECKS)/cells/asap7_cells.v tb/fakeram7_2048x39.sv \
		$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST),$(SCAN)/top/simulation.log,$(CHECK_SEED),$(SCAN)/top,SCAN_TOP) \
		|| { tail -30 $(SCAN)/top/simulation.log; exit 1; }
	@$(call scan_check,$(SCAN)/top)
	@grep -E '^(chain|isolation|pmic|SCAN)' $(SCAN)/top/simulation.log

scan-shift: scan-shift-top

# ============================================================================
# Four-state simulation
# ============================================================================

FOUR_STATE       := $(CHECKS)/four_state
FOUR_STATE_BENCH  = $(firstword $(call json_files,$(CHECK_DESIGN))) $(CHECK_BENCH)

.PHONY: four-state
four-state: $(CHECKS)/cells/asap7_cells.v
	@mkdir -p $(FOUR_STATE)
	@rm -f $(FOUR_STATE)/*
	@$(call need,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(CHECK_TOP_LEFS) tests/cases/four_state.exp)
	@$(CHECK_LAYOUT) NETLIST=$(CHECK_TOP_NETLIST) TILE_NETLIST=$(CHECK_TILE_NETLIST) MACRO_LEFS="$(CHECK_TOP_LEFS)" \
		INCLUDE=$(FOUR_STATE)/four_state.svh $(call openroad,scripts/four_state.tcl,$(FOUR_STATE)/four_state.log) \
		|| { tail -20 $(FOUR_STATE)/four_state.log; exit 1; }
	@grep 'spare flops left out' $(FOUR_STATE)/four_state.log
	@$(call simulate,dtc_tb four_state_monitor,$(FOUR_STATE_BENCH) tests/netlist/four_state_monitor.sv \
		$(CHECKS)/cells/asap7_cells.v $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST),$(FOUR_STATE)/simulation.log,\
		$(CHECK_SEED),$(FOUR_STATE),,+test=four_state $(CHECK_PERIOD_ARGS)) || { tail -30 $(FOUR_STATE)/simulation.log; exit 1; }
	@grep -E '^(four-state|BENCH|FOUR-STATE)' $(FOUR_STATE)/simulation.log
	@grep -q '^BENCH PASS' $(FOUR_STATE)/simulation.log && grep -q '^FOUR-STATE PASS' $(FOUR_STATE)/simulation.log

# ============================================================================
# Tiles off
# ============================================================================

# The RTL testbench with every tile output random while the tiles may be
# off. It forces the tile instances' outputs, which the sign-off bench may
# not do, so it runs here, on the runs that sleep and wake.
TILES_OFF       := $(CHECKS)/tiles_off
TILES_OFF_TESTS := power four_state
CHECK_BENCH_DIR  = $(patsubst %/,%,$(dir $(lastword $(CHECK_BENCH))))
TILES_OFF_BENCH  = $(call json_files,$(CHECK_DESIGN)) $(CHECK_BENCH) $(CHECK_BENCH_DIR)/dtc_tb_tiles_off.sv

.PHONY: tiles-off
tiles-off: $(CHECKS)/cells/asap7_cells.v
	@mkdir -p $(TILES_OFF)
	@rm -f $(TILES_OFF)/*
	@failed=0; \
	for test in $(TILES_OFF_TESTS); do \
		$(call simulate,dtc_tb_tiles_off,$(CHECKS)/cells/asap7_cells.v $(TILES_OFF_BENCH),$(TILES_OFF)/$$test.log,\
			$(CHECK_SEED),$(CHECK_BENCH_DIR),,+test=$$test $(CHECK_PERIOD_ARGS)) || failed=$$((failed + 1)); \
		grep -E '^(note.*random|BENCH)' $(TILES_OFF)/$$test.log || tail -20 $(TILES_OFF)/$$test.log; \
		grep -q '^BENCH PASS' $(TILES_OFF)/$$test.log || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# ============================================================================
# Flat timing
# ============================================================================

FLAT      := $(CHECKS)/flat_timing
FLAT_RUNS := func_SS shift_SS func_FF shift_FF

# FLAT_TILE_SOURCE=flow times the tiles on the router's netlist and
# extraction, for a copy of the build that holds no sign-off netlists.
FLAT_TILE_SOURCE ?= signoff

# Budgets count from the top's own reference registers, which its sign-off
# run names (FLAT_SHARED_REFERENCE=1), and not from a mean that the tiles'
# registers move. An empty value counts them from that mean. The script
# always gets 0 or 1, because make also puts an empty setting of the command
# line into the environment.
FLAT_SHARED_REFERENCE ?= 1

# Least flat slack of each check in every mode and corner, in ps. A grade
# sets its own.
FLAT_SETUP_FLOOR_PS ?= 0
FLAT_HOLD_FLOOR_PS  ?= 0

flat_tile_files = $(if $(filter flow,$(FLAT_TILE_SOURCE)),TILE_NETLIST=$(CHECK_TILE_NETLIST) TILE_SPEF=$(CHECK_TILE_SPEF))

.PHONY: flat-timing
flat-timing-%: $(CHECK_SEQ_LIBS)
	@mkdir -p $(FLAT)
	@rm -f $(FLAT)/$*.txt
	@$(call need,$(CHECK_TOP_NETLIST) $(CHECK_TOP_DEF) $(CHECK_TOP_SPEF) $(CHECK_TILE_DEF) $(CHECK_TILE_RUN)/report.json)
	@MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		LIBERTY="$(call check_liberty,$(word 2,$(subst _, ,$*)))" SDC=$(CHECK_SDC_DIR)/$(CHECK_SDC_dtc_top).$(word 1,$(subst _, ,$*)).sdc \
		TILE_RUN=$(CHECK_TILE_RUN) $(flat_tile_files) FLAT_SHARED_REFERENCE=$(if $(FLAT_SHARED_REFERENCE),1,0) TILE_DEF=$(CHECK_TILE_DEF) TOP_DEF=$(CHECK_TOP_DEF) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
		TOP_SPEF=$(CHECK_TOP_SPEF) TOP_FLOW_REPORT=$(CHECK_TOP_REPORT) SIGNOFF_DIR=$(BUILD)/signoff REPORT=$(FLAT)/$*.txt \
		FLAT_SETUP_FLOOR_PS=$(FLAT_SETUP_FLOOR_PS) FLAT_HOLD_FLOOR_PS=$(FLAT_HOLD_FLOOR_PS) \
		$(call timer,scripts/flat_timing.tcl,$(FLAT)/$*.log) || { cat $(FLAT)/$*.txt 2>/dev/null || tail -20 $(FLAT)/$*.log; exit 1; }
	@cat $(FLAT)/$*.txt
	@grep -q '^FLAT PASS' $(FLAT)/$*.txt

# Every corner and mode runs, and the report holds them all.
flat-timing:
	@failed=0; \
	for run in $(FLAT_RUNS); do \
		$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flat-timing-$$run || failed=$$((failed + 1)); \
	done; \
	cat $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).txt) > $(FLAT)/report.txt 2>/dev/null; \
	test $$failed -eq 0

# ============================================================================
# Level figures
# ============================================================================

LEVELS := $(CHECKS)/level_figures

# $(call level_figures,LEVEL,CORNER,DEF,SPEF,LEFS,LIBERTY)
level_figures = $(CHECK_LAYOUT) LEVEL=$(1) CORNER=$(2) DEF=$(3) SPEF=$(4) MACRO_LEFS="$(5)" LIBERTY="$(6)" \
	SDC=$(CHECK_SDC_DIR)/$(CHECK_SDC_$(1)).func.sdc SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) CHANNEL_MAX_UM=$(CHANNEL_MAX_UM) \
	WEST_GAP_MAX_UM=$(WEST_GAP_MAX_UM) TILE_RESULTS=$(LEVELS)/dtc_tile_$(2).results \
	RESULTS=$(LEVELS)/$(1)_$(2).results REPORT=$(LEVELS)/$(1)_$(2).txt \
	$(call openroad,scripts/level_figures.tcl,$(LEVELS)/$(1)_$(2).log) \
	|| { test -s $(LEVELS)/$(1)_$(2).txt || tail -20 $(LEVELS)/$(1)_$(2).log; failed=1; }

.PHONY: level-figures
level-figures: $(CHECK_SEQ_LIBS)
	@mkdir -p $(LEVELS)
	@rm -f $(LEVELS)/*
	@$(call need,$(CHECK_TILE_DEF) $(CHECK_TILE_SPEF) $(CHECK_TOP_DEF) $(CHECK_TOP_SPEF) $(CHECK_TOP_LEFS))
	@failed=0; \
	for corner in SS FF; do \
		$(call level_figures,dtc_tile,$${corner},$(CHECK_TILE_DEF),$(CHECK_TILE_SPEF),,$(call check_liberty,$${corner})); \
	done; \
	for corner in SS FF; do \
		$(call level_figures,dtc_top,$${corner},$(CHECK_TOP_DEF),$(CHECK_TOP_SPEF),$(CHECK_TOP_LEFS),\
			$(call check_liberty,$${corner}) $(CHECK_TILE)/dtc_tile_$${corner}.lib); \
	done; \
	cat $(LEVELS)/*.txt > $(LEVELS)/report.txt; \
	cat $(LEVELS)/report.txt; \
	test $$failed -eq 0 && test $$(grep -c '^LEVEL PASS' $(LEVELS)/report.txt) -eq 4

# ============================================================================
# All own checks
# ============================================================================

OWN_CHECKS := check-clamps scan-shift four-state tiles-off flat-timing level-figures

# Every check runs, and the last line counts them.
.PHONY: own-checks
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
		echo "=== $$check"; \
		if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check; then \
			passed=$$((passed + 1)); echo "=== $$check: pass"; \
		else \
			failed=$$((failed + 1)); echo "=== $$check: FAIL"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# DRC of the windows that no draw reached
# ============================================================================

# The sign-off's drc draws 36 windows of 10 um or a fifth of a die, so the
# flow's deck runs here on every other window of each layout. DRC_REST_START
# holds the layouts and their sign-off runs.
DRC_REST       := $(CHECKS)/drc_rest
DRC_REST_START ?= $(BUILD)
DRC_REST_JOBS  ?= 6
DRC_REST_DECK  := $(PLATFORM_DIR)/drc/asap7.lydrc
DRC_REST_LAYOUTS := dtc_tile dtc_tile_spares dtc_top_spares dtc_tile_g12_spares dtc_top_g12_spares

# Each layout's GDS, DEF and the sign-off runs that drew its windows
DRC_REST_GDS_dtc_tile     ?= $(DRC_REST_START)/dtc_tile/$(TILE_LAST_STAGE).gds
DRC_REST_DEF_dtc_tile     ?= $(DRC_REST_START)/dtc_tile/$(TILE_LAST_STAGE).def
DRC_REST_RUNS_dtc_tile    ?= $(wildcard $(DRC_REST_START)/signoff/dtc_tile $(DRC_REST_START)/signoff/dtc_tile.release)

# The base grade's spare layouts. The release run checks them beside their
# release runs, so only the whole runs' draws count there, which leaves
# more windows to the deck here, not fewer.
DRC_REST_GDS_dtc_tile_spares  ?= $(DRC_REST_START)/dtc_tile_spares/$(SPARE_STAGE).gds
DRC_REST_DEF_dtc_tile_spares  ?= $(DRC_REST_START)/dtc_tile_spares/$(SPARE_STAGE).def
DRC_REST_RUNS_dtc_tile_spares ?= $(wildcard $(DRC_REST_START)/signoff/dtc_tile_spares)
DRC_REST_GDS_dtc_top_spares   ?= $(DRC_REST_START)/dtc_top_spares/6_final.gds
DRC_REST_DEF_dtc_top_spares   ?= $(DRC_REST_START)/dtc_top_spares/$(SPARE_STAGE).def
DRC_REST_RUNS_dtc_top_spares  ?= $(wildcard $(DRC_REST_START)/signoff/dtc_top_spares)

# The spare layouts of the 1.2 GHz grade
DRC_REST_GDS_dtc_tile_g12_spares  ?= $(DRC_REST_START)/dtc_tile_g12_spares/$(SPARE_STAGE).gds
DRC_REST_DEF_dtc_tile_g12_spares  ?= $(DRC_REST_START)/dtc_tile_g12_spares/$(SPARE_STAGE).def
DRC_REST_RUNS_dtc_tile_g12_spares ?= $(wildcard $(DRC_REST_START)/signoff/dtc_tile_g12_spares)
DRC_REST_GDS_dtc_top_g12_spares   ?= $(DRC_REST_START)/dtc_top_g12_spares/6_final.gds
DRC_REST_DEF_dtc_top_g12_spares   ?= $(DRC_REST_START)/dtc_top_g12_spares/$(SPARE_STAGE).def
DRC_REST_RUNS_dtc_top_g12_spares  ?= $(wildcard $(DRC_REST_START)/signoff/dtc_top_g12_spares)

# Allowed rules: those that the sign-off's passing drc runs list as stock
# markers. Without such a run, those of the platform's own block checked
# whole, which are otherwise only compared. None is taken from the windows
# checked here.
DRC_REST_STOCK_RUNS ?= $(foreach layout,$(DRC_REST_LAYOUTS),$(DRC_REST_RUNS_$(layout)))
DRC_REST_STOCK_LIST := $(DRC_REST)/stock_block/rules.txt
DRC_REST_STOCK       = $(or $(strip $(DRC_REST_STOCK_RUNS)),$(DRC_REST_STOCK_LIST)) --block $(DRC_REST_STOCK_LIST)

.PHONY: drc-rest drc-rest-stock-block drc-rest-planted $(addprefix drc-rest-,$(DRC_REST_LAYOUTS))
$(addprefix drc-rest-,$(DRC_REST_LAYOUTS)): drc-rest-%: $(DRC_REST_STOCK_LIST)
	@test -n "$(DRC_REST_RUNS_$*)" || { echo "$@: no sign-off run of $* under $(DRC_REST_START)/signoff"; exit 1; }
	@$(call need,$(DRC_REST_GDS_$*) $(DRC_REST_DEF_$*))
	@rm -rf $(DRC_REST)/$* && mkdir -p $(DRC_REST)
	python3 scripts/drc_rest.py --gds $(DRC_REST_GDS_$*) --def $(DRC_REST_DEF_$*) --drawn $(DRC_REST_RUNS_$*) \
		--stock $(DRC_REST_STOCK) --deck $(DRC_REST_DECK) \
		--out $(DRC_REST)/$* -j $(DRC_REST_JOBS) > $(DRC_REST)/$*.log 2>&1 || { tail -30 $(DRC_REST)/$*.log; exit 1; }
	@grep -v '^ *[0-9]*/[0-9]* window' $(DRC_REST)/$*.log

# Every layout runs, and the last line counts them.
drc-rest:
	@failed=0; \
	for layout in $(DRC_REST_LAYOUTS); do \
		$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory drc-rest-$$layout || failed=$$((failed + 1)); \
	done; \
	echo "drc-rest: $$failed of $(words $(DRC_REST_LAYOUTS)) layouts failed"; \
	test $$failed -eq 0

# ============================================================================
# Stock block
# ============================================================================

# The platform's own design through the stock flow, checked whole. Every
# rule with a marker there is of the stock class.
STOCK_BLOCK         := $(BUILD)/stock_block
STOCK_BLOCK_CONFIG  := $(FLOW_HOME)/designs/asap7/gcd/config.mk
STOCK_BLOCK_RESULTS := $(STOCK_BLOCK)/results/asap7/gcd/base

$(STOCK_BLOCK_RESULTS)/6_final.gds:
	@mkdir -p $(STOCK_BLOCK)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(STOCK_BLOCK_CONFIG) WORK_HOME=$(abspath $(STOCK_BLOCK)) \
		NUM_CORES=$(CHECK_THREADS) finish > $(STOCK_BLOCK)/flow.log 2>&1 || { tail -30 $(STOCK_BLOCK)/flow.log; exit 1; }
	@$(call need,$@ $(STOCK_BLOCK_RESULTS)/6_final.def)

$(DRC_REST_STOCK_LIST): $(STOCK_BLOCK_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	python3 scripts/drc_rest.py --gds $< --def $(STOCK_BLOCK_RESULTS)/6_final.def --whole --write-stock $@.new \
		--deck $(DRC_REST_DECK) --out $(@D) -j $(DRC_REST_JOBS) > $(@D)/drc_rest.log 2>&1 \
		|| { rm -f $@.new; tail -30 $(@D)/drc_rest.log; exit 1; }
	@mv $@.new $@
	@cat $@

drc-rest-stock-block: $(DRC_REST_STOCK_LIST)

# ============================================================================
# Planted shape
# ============================================================================

# A copy of the tile with a 24 nm wire on M9 in a window that its sign-off
# run did not draw must fail, and name M9.W.1.
DRC_REST_PLANTED        := $(DRC_REST)/planted
DRC_REST_PLANTED_WINDOW ?= 0 0
DRC_REST_PLANTED_RULE   := M9.W.1

drc-rest-planted: $(DRC_REST_STOCK_LIST)
	@test -n "$(DRC_REST_RUNS_dtc_tile)" || { echo "$@: no sign-off run of dtc_tile under $(DRC_REST_START)/signoff"; exit 1; }
	@rm -rf $(DRC_REST_PLANTED) && mkdir -p $(DRC_REST_PLANTED)
	python3 tests/faults/plant_shape.py $(DRC_REST_GDS_dtc_tile) $(DRC_REST_PLANTED)/dtc_tile.gds \
		--def $(DRC_REST_DEF_dtc_tile) --window $(DRC_REST_PLANTED_WINDOW)
	@if python3 scripts/drc_rest.py --gds $(DRC_REST_PLANTED)/dtc_tile.gds --def $(DRC_REST_DEF_dtc_tile) \
		--drawn $(DRC_REST_RUNS_dtc_tile) --stock $(DRC_REST_STOCK) --deck $(DRC_REST_DECK) \
		--out $(DRC_REST_PLANTED)/run -j $(DRC_REST_JOBS) > $(DRC_REST_PLANTED)/run.log 2>&1; then \
		echo "$@: the planted wire passed"; exit 1; fi
	@grep -E '^(coverage|  [A-Z]|DRC REST)' $(DRC_REST_PLANTED)/run.log
	@grep -q '^DRC REST FAIL: .*$(DRC_REST_PLANTED_RULE) ' $(DRC_REST_PLANTED)/run.log \
		|| { echo "$@: the run did not fail on $(DRC_REST_PLANTED_RULE)"; exit 1; }
	@echo "drc-rest-planted: the planted wire fails the check on $(DRC_REST_PLANTED_RULE)"

# ============================================================================
# Hold buffers by interface
# ============================================================================

# The top's hold buffers of one layout stage, timed on the router's netlist
# and extraction at FF and SS with them, without them, and without them
# with the clk_core data and chain inputs counted HOLD_PADDING ps early.
# HOLD_TOP and HOLD_STAGE name any top layout folder and stage.
HOLD_TOP     ?= $(CHECK_TOP)
HOLD_STAGE   ?= $(CHECK_TOP_STAGE)
HOLD_CTS_DEF ?= $(HOLD_TOP)/4_1_cts.def
HOLD_PADDING := 20
HOLD_TABLE   ?= $(CHECKS)/hold_buffers/$(notdir $(HOLD_TOP))_$(HOLD_STAGE)

# $(call hold_session,CORNER,NAME,SETTINGS)
hold_session = LIBERTY="$(call check_liberty,$(1)) $(CHECK_TILE)/dtc_tile_$(1).lib" \
	NETLIST=$(HOLD_TOP)/$(HOLD_STAGE).v SPEF=$(HOLD_TOP)/$(HOLD_STAGE).spef \
	SDC=$(CHECK_SDC_DIR)/$(CHECK_SDC_dtc_top).func.sdc REPORT=$(HOLD_TABLE)/$(2)_$(1).tsv $(3) \
	$(call timer,scripts/hold_buffers.tcl,$(HOLD_TABLE)/$(2)_$(1).log) \
	|| { tail -20 $(HOLD_TABLE)/$(2)_$(1).log; exit 1; }

hold-buffer-table: private override THREADS := 2

.PHONY: hold-buffer-table
hold-buffer-table: $(CHECK_SEQ_LIBS)
	@$(call need,$(HOLD_TOP)/$(HOLD_STAGE).v $(HOLD_TOP)/$(HOLD_STAGE).spef $(HOLD_CTS_DEF) \
		$(CHECK_TILE)/dtc_tile_FF.lib $(CHECK_TILE)/dtc_tile_SS.lib)
	@rm -rf $(HOLD_TABLE) && mkdir -p $(HOLD_TABLE)
	@echo "hold-buffer-table: $(HOLD_TOP)/$(HOLD_STAGE)"
	@$(foreach corner,FF SS,\
		$(call hold_session,$(corner),with,); \
		$(call hold_session,$(corner),without,ENDS=$(HOLD_TABLE)/with_FF.tsv); \
		$(call hold_session,$(corner),without_padded,ENDS=$(HOLD_TABLE)/with_FF.tsv PORT_HOLD_EXTRA=$(HOLD_PADDING));)
	@grep -h '^hold_buffers:' $(HOLD_TABLE)/*.log
	python3 scripts/hold_buffer_table.py $(HOLD_TABLE) --cts-def $(HOLD_CTS_DEF) > $(HOLD_TABLE)/table.txt \
		|| { cat $(HOLD_TABLE)/table.txt; exit 1; }
	@cat $(HOLD_TABLE)/table.txt

# ============================================================================
# Drop-in of a speed grade
# ============================================================================

# A grade's hand-off takes the base grade's place at the next level only
# with the same outline, pins, pin shapes, obstructions and bump map. Both
# hand-offs are read as gathered (make handoff, make g12-handoff), and a
# file that differs from its folder's manifest fails.
DROPIN_BASE  ?= $(BUILD)/handoff
DROPIN_GRADE ?= $(BUILD)/handoff_g12
DROPIN_FILES := dtc_top.lef dtc_tile.lef dtc_top_bumps.csv
DROPIN       := $(BUILD)/dropin

.PHONY: grade-dropin grade-dropin-planted
grade-dropin:
	@mkdir -p $(DROPIN)
	@for folder in $(DROPIN_BASE) $(DROPIN_GRADE); do \
		test -s $$folder/manifest.sha256 || { echo "$@: $$folder holds no finished hand-off"; exit 1; }; \
		(cd $$folder && grep -E ' ($(subst $(space),|,$(DROPIN_FILES)))$$' manifest.sha256 > $(abspath $(DROPIN))/sums \
			&& test $$(wc -l < $(abspath $(DROPIN))/sums) -eq $(words $(DROPIN_FILES)) \
			&& sha256sum --check --strict --quiet $(abspath $(DROPIN))/sums) \
			|| { echo "$@: $$folder differs from its manifest"; exit 1; }; \
	done
	python3 scripts/grade_dropin.py \
		--lef $(DROPIN_BASE)/dtc_top.lef $(DROPIN_GRADE)/dtc_top.lef \
		--lef $(DROPIN_BASE)/dtc_tile.lef $(DROPIN_GRADE)/dtc_tile.lef \
		--bumps $(DROPIN_BASE)/dtc_top_bumps.csv $(DROPIN_GRADE)/dtc_top_bumps.csv

# Two copies of the base grade's files stand in for a grade. The identical
# copy must pass, and the copy with one pin shape of the top moved by an M4
# track must fail on that pin alone.
DROPIN_PLANTED       := $(DROPIN)/planted
DROPIN_PLANTED_PIN   := west_data[0]
DROPIN_PLANTED_TRACK := 0.048

grade-dropin-planted:
	@$(call need,$(addprefix $(DROPIN_BASE)/,$(DROPIN_FILES)))
	@rm -rf $(DROPIN_PLANTED)
	@for copy in same moved; do \
		mkdir -p $(DROPIN_PLANTED)/$$copy; \
		cp $(addprefix $(DROPIN_BASE)/,$(DROPIN_FILES)) $(DROPIN_PLANTED)/$$copy/; \
	done
	@python3 tests/faults/plant.py pin-move $(DROPIN_PLANTED)/moved/dtc_top.lef \
		--instance '$(DROPIN_PLANTED_PIN)' --dy $(DROPIN_PLANTED_TRACK)
	@for copy in same moved; do \
		(cd $(DROPIN_PLANTED)/$$copy && sha256sum $(DROPIN_FILES) > manifest.sha256); \
	done
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory grade-dropin DROPIN_GRADE=$(DROPIN_PLANTED)/same \
		> $(DROPIN_PLANTED)/same.log 2>&1 || { cat $(DROPIN_PLANTED)/same.log; echo "$@: the identical copy failed"; exit 1; }
	@tail -1 $(DROPIN_PLANTED)/same.log
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory grade-dropin DROPIN_GRADE=$(DROPIN_PLANTED)/moved \
		> $(DROPIN_PLANTED)/moved.log 2>&1; then \
		cat $(DROPIN_PLANTED)/moved.log; echo "$@: the moved pin passed"; exit 1; fi
	@grep -E '^(  pin |DROPIN)' $(DROPIN_PLANTED)/moved.log
	@grep -qF '  pin $(DROPIN_PLANTED_PIN): shapes differ, ' $(DROPIN_PLANTED)/moved.log \
		&& grep -qxF 'DROPIN FAIL: 1 difference' $(DROPIN_PLANTED)/moved.log \
		|| { echo "$@: the check did not fail on $(DROPIN_PLANTED_PIN) alone"; exit 1; }
	@echo "grade-dropin-planted: the moved pin fails the check"

# ============================================================================
# Flow timing sessions against sign-off
# ============================================================================

# One routed level timed as each flow session times it and as sign-off
# does, on its own extraction (run 059), by default the spare top. A session
# is name, timer, order of the constraints and parasitics, corners, test
# ports and hook. Layout names the tool that laid the database out, open
# the open timer on its DEF.
SPREAD            ?= $(BUILD)/spread
SPREAD_LAYOUT     ?= $(BUILD)/dtc_top_spares/7_1_spares
SPREAD_RUN        ?= $(BUILD)/signoff/dtc_top_spares
SPREAD_SDC        ?= $(TOP_SDC)
SPREAD_VT         ?= $(ECO_VT)
SPREAD_MAX_LAYER  ?= M7
SPREAD_TILE       ?= $(BUILD)/dtc_tile_spares
SPREAD_MACRO_LIBS ?= $(abspath $(SPREAD_TILE))/dtc_tile_@CORNER@.lib $(TOP_SRAM_LIB)
SPREAD_MACRO_LEFS ?= $(abspath $(SPREAD_TILE))/dtc_tile.lef $(TOP_SRAM_LEF)
SPREAD_THREADS    := 3
SPREAD_SESSIONS ?= \
	stage:layout:sdc_first:SS+FF:free:flow \
	stage_again:layout:sdc_again:SS+FF:free:flow \
	revision:layout:spef_first:SS+FF:free:flow \
	revision_held:layout:spef_first:SS+FF:held:flow \
	revision_ss:layout:spef_first:SS:free:flow \
	single_stage:layout:sdc_first:SS+FF:free:single \
	single:layout:spef_first:SS+FF:free:single \
	single_ss:layout:spef_first:SS:held:single \
	open:open:spef_first:SS+FF:free:none \
	open_ss:open:spef_first:SS:held:none

SPREAD_SETTINGS = \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_COMMON=$(FLOW_COMMON) TOP_FLOW=$(CURDIR)/flow/dtc_top \
	THREADS=$(SPREAD_THREADS) VT_LIST="$(SPREAD_VT)" SDC_FILE=$(abspath $(SPREAD_SDC)) \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(SPREAD_MAX_LAYER) \
	MACRO_LIBS="$(SPREAD_MACRO_LIBS)" MACRO_LEFS="$(SPREAD_MACRO_LEFS)" \
	SPREAD_SPEF=$(abspath $(SPREAD_LAYOUT)).spef AGREE_MODE=func

.PHONY: flow-spread
flow-spread: private override THREADS := $(SPREAD_THREADS)
flow-spread:
	@$(call need,$(SPREAD_LAYOUT).odb $(SPREAD_LAYOUT).def $(SPREAD_LAYOUT).spef $(abspath $(SPREAD_SDC)) \
		$(SPREAD_RUN)/timing/func/SS/sta.tsv $(SPREAD_RUN)/timing/func/FF/sta.tsv)
	@mkdir -p $(SPREAD)
	python3 scripts/timing_agreement.py paths --run $(SPREAD_RUN) --modes func --out $(SPREAD)/paths.tsv
	@for session in $(SPREAD_SESSIONS); do \
		IFS=: read name timer order corners ports hook <<< "$$session"; \
		export TIMING_CORNERS="$${corners//+/ }" SPREAD_ORDER=$$order \
			FREE_PORTS="$$([ $$ports = free ] && echo scan_en test_mode)" \
			LAYOUT_HOOK=$$([ $$hook = single ] && echo $(SINGLE_INPUTS_HOOK) || echo $(LAYOUT_HOOK)) \
			SPREAD_REPORT=$(abspath $(SPREAD))/$$name.txt \
			AGREE_PATHS=$(abspath $(SPREAD))/paths_$$name.tsv AGREE_OUT=$(abspath $(SPREAD))/flow_$$name.tsv \
			SPREAD_PORTS=$(abspath $(SPREAD))/ports_$$name.tsv; \
		awk -F'\t' -v corners=" $$TIMING_CORNERS " '/^#/ || index(corners, " " $$2 " ")' \
			$(SPREAD)/paths.tsv > $$AGREE_PATHS; \
		if [ $$timer = open ]; then \
			SPREAD_DEF=$(abspath $(SPREAD_LAYOUT)).def $(SPREAD_SETTINGS) \
				$(call openroad,scripts/flow_spread.tcl,$(SPREAD)/$$name.log) || { tail -20 $(SPREAD)/$$name.log; exit 1; }; \
		else \
			INPUT_DB=$(abspath $(SPREAD_LAYOUT)).odb $(SPREAD_SETTINGS) \
				$(call layout,scripts/flow_spread.tcl,$(SPREAD)/$$name.log) || { tail -20 $(SPREAD)/$$name.log; exit 1; }; \
		fi; \
		printf '%-14s %s\n' $$name "$$(grep -m1 '^SS ' $(SPREAD)/$$name.txt)"; \
	done
	python3 scripts/spread_table.py --folder $(SPREAD) --paths $(SPREAD)/paths.tsv --run $(SPREAD_RUN) \
		--sessions $(SPREAD_SESSIONS) \
		--out $(SPREAD)/spread.rst
