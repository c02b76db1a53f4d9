# ============================================================================
# rules.mk: tile stages from RTL to GDS, views and checks
# ============================================================================

TILE        ?= $(BUILD)/dtc_tile
TILE_DESIGN ?= designs/dtc_tile.json
TILE_RTL    := $(call json_files,$(TILE_DESIGN))
TILE_SDC    ?= constraints/dtc_tile.func.sdc
TILE_MODES  ?= constraints/dtc_tile.func.sdc constraints/dtc_tile.shift.sdc
TILE_CONFIG ?= signoff/dtc_tile.toml
TILE_COMMON := flow/common/load.tcl flow/common/scan_map.tcl flow/common/report.tcl \
               flow/common/wires.tcl flow/common/extract.tcl

# The last stage of the layout, whose database the GDS, views, checks and
# hand-off read. An ECO stage takes its place here.
TILE_LAST_STAGE := 6_final

# ============================================================================
# Settings
# ============================================================================

# Every stage script reads its settings from these words, which also go into
# each stage's stamp.

# Libraries and constraints
TILE_VT   ?= R L
TILE_BASE  = LEVEL=dtc_tile BUILD_DIR=$(CURDIR)/$(TILE) SDC_FILE=$(CURDIR)/$(TILE_SDC) \
             THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_COMMON=$(FLOW_COMMON) \
             CORNER=SS VT_LIST="$(TILE_VT)" MACRO_LIBS= MACRO_LEFS= FREE_PORTS="scan_en test_mode" \
             EXTRACTOR="$(EXTRACTOR)"

# Floorplan
TILE_FLOORPLAN ?= CORE_UTILIZATION=58        CORE_ASPECT_RATIO=1.5 \
                 PIN_LAYER_HORIZONTAL=M4    PIN_LAYER_VERTICAL=M5 \
                 TAP_CELL=TAPCELL_ASAP7_75t_R TAP_DISTANCE=25

# Grid: M5 straps join the rails to the M6 straps that are the supply pins
TILE_GRID ?= PDN_STRAP_WIDTH=0.12  PDN_STRAP_SPACING=0.072 PDN_STRAP_PITCH=2.7 PDN_STRAP_OFFSET=1.35 \
            PDN_PIN_WIDTH=0.288   PDN_PIN_SPACING=0.096   PDN_PIN_PITCH=2.7   PDN_PIN_OFFSET=0.675

# Scan
TILE_SCAN ?= SCAN_GROUPS=clk_core:4:0 SCAN_CHAINS=4 SCAN_MAX_LENGTH=800

# Placement
TILE_PLACE ?= MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M5 PORT_BUFFER=BUFx2_ASAP7_75t_R \
             PLACE_DENSITY=0.65   PLACE_SEED=1

TILE_SETTINGS = $(TILE_BASE) $(TILE_FLOORPLAN) $(TILE_GRID) $(TILE_SCAN) $(TILE_PLACE)

# Clock tree: skew within the port registers' window, slew at the slow
# corner that keeps the typical one under 60 ps
TILE_CTS ?= CTS_WIRE_LAYER=M5 CTS_ROOT_BUFFER=BUFx12f_ASAP7_75t_R \
           CTS_BUFFERS="BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R" \
           CTS_MAX_SKEW=20 CTS_MAX_SLEW=50

# Repair: setup at the slow corner, hold at the slow and the fast one
TILE_REPAIR ?= REPAIR_CORNERS="SS FF" SETUP_MARGIN=10 HOLD_MARGIN=15

# Routing: capacity taken off each layer for global routing
TILE_ROUTE ?= ROUTE_ADJUSTMENTS="M2 0.20 M3 0.25 M4 0.20 M5 0.15"

# ECO on wires extracted as sign-off extracts them, in ps: the release
# floor of sign-off slack, the flow's largest optimistic difference from
# sign-off (run 040) and 1 ps for the fill and final stage (specification,
# section 13.5)
TILE_ECO ?= ECO_SETUP_MARGIN=22 ECO_HOLD_MARGIN=13 ECO_ROUNDS=3

# Fill and views: fillers of each flavour, so that each gap takes the
# implant of its neighbours
TILE_FILL   = $(foreach vt,$(TILE_VT),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
TILE_FINISH = FILL_CELLS="$(TILE_FILL)" SUPPLY_PIN_LAYER=M6

# Each stage after placement stamps only the settings up to its own, so a
# change restarts the flow from the stage that reads it.
TILE_CTS_SETTINGS    = $(TILE_SETTINGS) $(TILE_CTS)
TILE_REPAIR_SETTINGS = $(TILE_CTS_SETTINGS) $(TILE_REPAIR)
TILE_ROUTE_SETTINGS  = $(TILE_REPAIR_SETTINGS) $(TILE_ROUTE)
TILE_ECO_SETTINGS    = $(TILE_ROUTE_SETTINGS) $(TILE_ECO)
TILE_FINAL_SETTINGS  = $(TILE_ECO_SETTINGS) $(TILE_FINISH)

# Slow Liberty of the flavours in use, for the equivalence proof
TILE_REF_LIBS = $(foreach vt,$(TILE_VT),$(foreach lib,SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz AO_$(vt)VT_SS_nldm_211120.lib.gz \
	OA_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib, \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(lib)))

# ============================================================================
# Synthesis
# ============================================================================

$(TILE)/stamps/1_synth: tools/synth.tcl $(TILE_RTL) $(TILE_SDC) FORCE
	$(call stamp,$(TILE_VT) $(SYNTH_VERSION))

$(TILE)/1_synth.v: $(TILE)/stamps/1_synth
	@mkdir -p $(TILE)/logs $(TILE)/reports
	@echo "dtc_tile: 1_synth"
	@$(call synthesize,dtc_tile,$(TILE),$(TILE_SDC),$(TILE_RTL),-vt "$(TILE_VT)") \
		|| { tail -20 $(TILE)/logs/1_synth.log; exit 1; }
	@cat $(TILE)/reports/synth_counts.txt

# ============================================================================
# Layout stages
# ============================================================================

# $(call tile_stage,STAGE,SCRIPT,INPUTS[,SETTINGS]): SETTINGS names the
# variable of the stage's settings, TILE_SETTINGS if left out
define tile_stage
$(TILE)/stamps/$(1): $(2) $(3) $(TILE_COMMON) FORCE
	$$(call stamp,$$($(or $(4),TILE_SETTINGS)) $$(LAYOUT_VERSION))

$(TILE)/$(1).odb: $(TILE)/stamps/$(1)
	@mkdir -p $(TILE)/logs $(TILE)/reports
	@echo "dtc_tile: $(1)"
	@$$($(or $(4),TILE_SETTINGS)) $$(call layout,$(2),$(TILE)/logs/$(1).log) \
		|| { tail -20 $(TILE)/logs/$(1).log; exit 1; }
endef

$(eval $(call tile_stage,2_1_floorplan,flow/dtc_tile/floorplan.tcl,$(TILE)/1_synth.v $(TILE_SDC)))
$(eval $(call tile_stage,2_2_scan,flow/common/scan_swap.tcl,$(TILE)/2_1_floorplan.odb))
$(eval $(call tile_stage,2_3_pdn,flow/dtc_tile/pdn.tcl,$(TILE)/2_2_scan.odb))
$(eval $(call tile_stage,3_1_place_rough,flow/dtc_tile/place_rough.tcl,$(TILE)/2_3_pdn.odb))
$(eval $(call tile_stage,3_2_scan_stitch,flow/common/scan_stitch.tcl,$(TILE)/3_1_place_rough.odb))
$(eval $(call tile_stage,3_3_place,flow/dtc_tile/place.tcl,$(TILE)/3_2_scan_stitch.odb $(TILE_SDC)))

$(TILE)/3_3_place.def $(TILE)/3_3_place.v: $(TILE)/3_3_place.odb ;

$(eval $(call tile_stage,4_1_cts,flow/dtc_tile/cts.tcl,$(TILE)/3_3_place.odb $(TILE_SDC),TILE_CTS_SETTINGS))
$(eval $(call tile_stage,4_2_repair,flow/dtc_tile/repair.tcl,$(TILE)/4_1_cts.odb $(TILE_SDC),TILE_REPAIR_SETTINGS))
$(eval $(call tile_stage,5_1_route_global,flow/dtc_tile/route_global.tcl,$(TILE)/4_2_repair.odb $(TILE_SDC),TILE_ROUTE_SETTINGS))
$(eval $(call tile_stage,5_2_route,flow/dtc_tile/route.tcl,$(TILE)/5_1_route_global.odb $(TILE_SDC),TILE_ROUTE_SETTINGS))
$(eval $(call tile_stage,5_3_eco,flow/dtc_tile/eco.tcl,$(TILE)/5_2_route.odb $(TILE_SDC) flow/common/eco.tcl,TILE_ECO_SETTINGS))
$(eval $(call tile_stage,5_4_fill,flow/dtc_tile/fill.tcl,$(TILE)/5_3_eco.odb,TILE_FINAL_SETTINGS))
$(eval $(call tile_stage,6_final,flow/dtc_tile/final.tcl,$(TILE)/5_4_fill.odb $(TILE_SDC),TILE_FINAL_SETTINGS))

$(TILE)/5_3_eco.def $(TILE)/5_3_eco.v $(TILE)/5_3_eco.spef: $(TILE)/5_3_eco.odb ;

$(TILE)/6_final.def $(TILE)/6_final.v $(TILE)/6_final.spef: $(TILE)/6_final.odb ;

# A later last stage writes its layout, netlist and parasitics beside its
# database.
ifneq ($(TILE_LAST_STAGE),6_final)
$(TILE)/$(TILE_LAST_STAGE).def $(TILE)/$(TILE_LAST_STAGE).v $(TILE)/$(TILE_LAST_STAGE).spef: $(TILE)/$(TILE_LAST_STAGE).odb ;
endif

# Thread counts are pinned, since a stage repeats exactly only at a fixed
# count: placement at 8, and from the clock tree on at 4, the counts of the
# recorded runs 002 and 012.
TILE_PLACE_STAGES  := 2_1_floorplan 2_2_scan 2_3_pdn 3_1_place_rough 3_2_scan_stitch 3_3_place
TILE_LAYOUT_STAGES := 4_1_cts 4_2_repair 5_1_route_global 5_2_route 5_3_eco 5_4_fill 6_final
$(foreach stage,$(TILE_PLACE_STAGES),$(TILE)/stamps/$(stage) $(TILE)/$(stage).odb): private override THREADS := 8
$(foreach stage,$(TILE_LAYOUT_STAGES) views,$(TILE)/stamps/$(stage) $(TILE)/$(stage).odb) $(TILE)/dtc_tile.lef: private override THREADS := 4

# ============================================================================
# GDS
# ============================================================================

# The cells stay instances of the kit's own layouts, on the platform's layer
# map
TILE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,$(TILE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_GDS  = $(foreach vt,$(TILE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE)/6_final.gds: flow/common/stream.py $(TILE)/$(TILE_LAST_STAGE).def
	@echo "dtc_tile: gds"
	@klayout -zz -r flow/common/stream.py -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(TILE_LEFS)" -rd gds_files="$(TILE_GDS)" \
		-rd def_file=$(TILE)/$(TILE_LAST_STAGE).def -rd out=$@ > $(TILE)/logs/6_gds.log 2>&1 \
		|| { tail -20 $(TILE)/logs/6_gds.log; exit 1; }
	@tail -1 $(TILE)/logs/6_gds.log

# ============================================================================
# Picture
# ============================================================================

# A palette of 32 colours keeps the committed copy near 200 KB
$(TILE)/dtc_tile.png: flow/dtc_tile/picture.tcl $(TILE)/6_final.def
	@echo "dtc_tile: picture"
	@$(TILE_BASE) PICTURE_RESOLUTION=0.1 PICTURE_PNG=$(CURDIR)/$(TILE)/dtc_tile_full.png QT_QPA_PLATFORM=offscreen \
		$(call openroad,flow/dtc_tile/picture.tcl,$(TILE)/logs/picture.log) \
		|| { tail -20 $(TILE)/logs/picture.log; exit 1; }
	@convert $(TILE)/dtc_tile_full.png -strip -colors 32 PNG8:$@

# ============================================================================
# Checks
# ============================================================================

# Constraints of both modes, the placed tile and its supplies
$(TILE)/stamps/checks: flow/common/checks.tcl $(TILE)/3_3_place.odb $(TILE_MODES) $(TILE_COMMON) FORCE
	$(call stamp,$(TILE_SETTINGS) $(LAYOUT_VERSION))

$(TILE)/reports/checks.txt: $(TILE)/stamps/checks
	@echo "dtc_tile: checks"
	@for mode in $(TILE_MODES); do \
		name=$$(basename $$mode .sdc); \
		$(TILE_SETTINGS) INPUT_DB=$(CURDIR)/$(TILE)/3_3_place.odb CHECK_SDC=$(CURDIR)/$$mode \
			REPORT=$(CURDIR)/$(TILE)/reports/checks_$$name.txt \
			$(call layout,flow/common/checks.tcl,$(TILE)/logs/checks_$$name.log) \
			|| { tail -30 $(TILE)/logs/checks_$$name.log; exit 1; }; \
	done
	@cat $(foreach mode,$(TILE_MODES),$(TILE)/reports/checks_$(basename $(notdir $(mode))).txt) > $@
	@cat $@

# Floorplan and scan targets, from the placed DEF
$(TILE)/stamps/check_floorplan: scripts/check_floorplan.tcl $(TILE)/3_3_place.def $(TILE)/reports/floorplan.txt FORCE
	$(call stamp,$(TILE_SETTINGS))

$(TILE)/reports/check_floorplan.txt: $(TILE)/stamps/check_floorplan
	@echo "dtc_tile: check_floorplan"
	@$(TILE_SETTINGS) INPUT_DEF=$(CURDIR)/$(TILE)/3_3_place.def REPORT=$(CURDIR)/$@ \
		$(call openroad,scripts/check_floorplan.tcl,$(TILE)/logs/check_floorplan.log) \
		|| { tail -30 $(TILE)/logs/check_floorplan.log; exit 1; }
	@cat $@

# ============================================================================
# Equivalence of the placed netlist with the RTL
# ============================================================================

$(TILE)/stamps/equiv: flow/common/equiv_netlist.tcl $(TILE)/3_3_place.odb $(TILE_RTL) FORCE
	$(call stamp,$(TILE_SETTINGS) $(TILE_REF_LIBS) $(PROVE_BUDGET_S) $(SYNTH_VERSION) $(PROVE_VERSION))

$(TILE)/equiv/pass: $(TILE)/stamps/equiv
	@echo "dtc_tile: equivalence of 3_3_place with the RTL"
	@rm -rf $(TILE)/equiv && mkdir -p $(TILE)/equiv/in
	@cp -r $(TILE)/stages $(TILE)/equiv/in/stages
	@$(call reference,dtc_tile,$(TILE)/equiv/in/ref.v,$(TILE_RTL),scan_out,$(TILE_REF_LIBS)) > $(TILE)/logs/equiv_ref.log 2>&1 \
		|| { tail -20 $(TILE)/logs/equiv_ref.log; exit 1; }
	@$(TILE_SETTINGS) INPUT_DB=$(CURDIR)/$(TILE)/3_3_place.odb OUTPUT_NETLIST=$(CURDIR)/$(TILE)/equiv/in/net.v \
		$(call layout,flow/common/equiv_netlist.tcl,$(TILE)/logs/equiv_netlist.log) \
		|| { tail -20 $(TILE)/logs/equiv_netlist.log; exit 1; }
	@$(call prove,$(TILE)/equiv,dtc_tile,clk_core,scan_en: 0,$(TILE_REF_LIBS)) > $(CURDIR)/$(TILE)/logs/equiv.log 2>&1 \
		|| { tail -30 $(TILE)/logs/equiv.log; exit 1; }
	@tail -3 $(TILE)/logs/equiv.log
	@touch $@

# ============================================================================
# Views for the top
# ============================================================================

# Abstract and timing models of the routed tile, one corner a session, from
# the constraints without their driving cells
$(TILE)/stamps/views: flow/dtc_tile/views.tcl $(TILE)/$(TILE_LAST_STAGE).odb $(TILE)/$(TILE_LAST_STAGE).spef \
		$(TILE_SDC) $(TILE_COMMON) FORCE
	$(call stamp,$(TILE_FINAL_SETTINGS) $(TILE_LAST_STAGE) $(LAYOUT_VERSION))

$(TILE)/dtc_tile.lef: $(TILE)/stamps/views
	@echo "dtc_tile: views"
	@for corner in SS TT FF; do \
		$(TILE_FINAL_SETTINGS) CORNER=$$corner STAGE=$(TILE_LAST_STAGE) \
			$(call layout,flow/dtc_tile/views.tcl,$(TILE)/logs/views_$$corner.log) \
			|| { tail -20 $(TILE)/logs/views_$$corner.log; exit 1; }; \
	done

$(TILE)/dtc_tile_SS.lib $(TILE)/dtc_tile_TT.lib $(TILE)/dtc_tile_FF.lib: $(TILE)/dtc_tile.lef ;

# ============================================================================
# Design file
# ============================================================================

# The tile's design file lists the tile's RTL as the top's design file
# does, in the same order, and names the tile testbench as its own bench.
define tile_bench_check
import json, os, sys
top = json.load(open("design.json"))
tile = json.load(open("$(TILE_DESIGN)"))
missing = [name for name in tile["files"] if name not in top["files"]]
if missing:
    sys.exit("$(TILE_DESIGN): files that design.json lacks: %s" % missing)
if [name for name in top["files"] if name in tile["files"]] != tile["files"]:
    sys.exit("$(TILE_DESIGN): files in another order than in design.json")
if tile["bench"]["top"] != "dtc_tile_tb" or "instance" in tile["bench"]:
    sys.exit("$(TILE_DESIGN): the bench must be the tile testbench dtc_tile_tb, on the tile alone")
absent = [name for name in tile["bench"]["files"] if not os.path.exists(name)]
if absent:
    sys.exit("$(TILE_DESIGN): bench files missing: %s" % absent)
endef
export tile_bench_check

.PHONY: tile-design
tile-design:
	@python3 -c "$$tile_bench_check"

# ============================================================================
# Targets
# ============================================================================

.PHONY: tile tile-synth tile-place tile-route tile-gds tile-checks tile-equiv tile-views tile-early tile-ci \
        tile-picture tile-signoff
tile-synth:   $(TILE)/1_synth.v
tile-place:   $(TILE)/3_3_place.odb
tile-route:   $(TILE)/6_final.def
tile-gds:     $(TILE)/6_final.gds
tile-checks:  $(TILE)/reports/checks.txt $(TILE)/reports/check_floorplan.txt
tile-equiv:   $(TILE)/equiv/pass
tile-views:   $(TILE)/dtc_tile.lef
tile-picture: $(TILE)/dtc_tile.png
tile:         tile-place tile-checks tile-gds tile-views

# The whole sign-off of the routed tile, one at a time on the machine
tile-signoff: tile-gds
	$(SIGNOFF) run $(TILE_CONFIG) -j $(THREADS)

tile-early: $(TILE)/3_3_place.def
	$(call early,$(TILE_CONFIG),$(TILE)/3_3_place.def)

# What CI holds every landing to: the placed tile, its checks, the proof
# and the early sign-off of its constraints
tile-ci: tile-design tile-checks tile-equiv tile-early

LEVEL_TARGETS += tile

# ============================================================================
# Agreement with sign-off
# ============================================================================

# The flow's slack on the 20 worst setup paths at SS and hold paths at FF
# of each mode in a sign-off run of this layout, beside sign-off's own.
# TILE_AGREE_RUN names the run folder.
TILE_AGREE_RUN ?= $(BUILD)/signoff/$(notdir $(TILE))
TILE_AGREE     := $(TILE)/agreement

.PHONY: tile-agreement
tile-agreement: $(TILE)/$(TILE_LAST_STAGE).odb $(TILE)/$(TILE_LAST_STAGE).spef
	@mkdir -p $(TILE_AGREE) $(TILE)/logs
	python3 scripts/timing_agreement.py paths --run $(TILE_AGREE_RUN) --modes func shift --out $(TILE_AGREE)/paths.tsv
	@for sdc in $(TILE_MODES); do \
		mode=$$(basename $$sdc .sdc); mode=$${mode##*.}; \
		$(TILE_FINAL_SETTINGS) STAGE=$(TILE_LAST_STAGE) AGREE_MODE=$$mode \
			AGREE_SDC=$(CURDIR)/$$sdc AGREE_SPEF=$(CURDIR)/$(TILE)/$(TILE_LAST_STAGE).spef \
			AGREE_PATHS=$(CURDIR)/$(TILE_AGREE)/paths.tsv AGREE_OUT=$(CURDIR)/$(TILE_AGREE)/flow_$$mode.tsv \
			$(call layout,flow/dtc_tile/agreement.tcl,$(TILE)/logs/agreement_$$mode.log) \
			|| { tail -20 $(TILE)/logs/agreement_$$mode.log; exit 1; }; \
	done
	python3 scripts/timing_agreement.py table --paths $(TILE_AGREE)/paths.tsv \
		--flow $(TILE_AGREE)/flow_func.tsv $(TILE_AGREE)/flow_shift.tsv \
		--title "dtc_tile: flow against sign-off slack" --out $(TILE_AGREE)/agreement.rst
