# ============================================================================
# rules.mk: top stages from RTL to GDS, views and hand-off
# ============================================================================

TOP         ?= $(BUILD)/dtc_top
TOP_TILE    ?= $(BUILD)/dtc_tile
TOP_SDC     ?= constraints/dtc_top.func.sdc
TOP_MODES   ?= constraints/dtc_top.func.sdc constraints/dtc_top.shift.sdc
TOP_CONFIG  ?= signoff/dtc_top.toml
TOP_FEEDS   := signoff/dtc_top.common.toml
TOP_BUMPS   := flow/dtc_top/bumps.csv
TOP_COMMON  := $(filter-out flow/common/eco.tcl flow/common/agreement.tcl,$(wildcard flow/common/*.tcl)) flow/dtc_top/query.tcl \
               $(LAYOUT_HOOK)
TOP_THREADS := 4

# The last stage of the layout, whose database the GDS, views, checks and
# hand-off read. An ECO stage after routing takes its place here.
TOP_LAST_STAGE ?= 5_4_eco

TOP_SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
TOP_SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
TOP_VIEWS    := $(TOP_TILE)/dtc_tile.lef $(TOP_TILE)/dtc_tile_SS.lib $(TOP_TILE)/dtc_tile_FF.lib

# ============================================================================
# Settings
# ============================================================================

# RVT first, LVT and SLVT for the paths that need them
TOP_VT ?= R L SL

# Every stage script reads its settings from these words, which also go into
# each stage's stamp. The SRAM has one typical view, which serves every corner.
TOP_SETUP = \
	LEVEL=dtc_top \
	BUILD_DIR=$(CURDIR)/$(TOP) \
	SDC_FILE=$(CURDIR)/$(TOP_SDC) \
	THREADS=$(TOP_THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_COMMON=$(FLOW_COMMON) \
	CORNER=SS \
	VT_LIST="$(TOP_VT)" \
	MACRO_LIBS="$(CURDIR)/$(TOP_TILE)/dtc_tile_@CORNER@.lib $(TOP_SRAM_LIB)" \
	MACRO_LEFS="$(CURDIR)/$(TOP_TILE)/dtc_tile.lef $(TOP_SRAM_LEF)" \
	FREE_PORTS="scan_en test_mode" \
	EXTRACTOR="$(EXTRACTOR)" \
	LAYOUT_HOOK=$(LAYOUT_HOOK)

# Floorplan: channel widths in um of rows between keep-outs
TOP_FLOORPLAN ?= \
	SITE=asap7sc7p5t \
	WEST_ROWS=2.16 \
	TILE_CHANNEL_MAX=10 \
	CLAMP_ROWS=21.6 \
	CLAMP_COLUMNS=4 \
	CLAMP_STEP=2.16 \
	COMPARE_ROWS=14.04 \
	EGRESS_ROWS=21.6 \
	SRAM_GAP=4 \
	MACRO_HALO_X=2.16 \
	MACRO_HALO_Y=1.08 \
	TAP_CELL=TAPCELL_ASAP7_75t_R \
	TAP_DISTANCE=25 \
	MIN_ROUTING_LAYER=M2 \
	MAX_ROUTING_LAYER=M7 \
	ISO_TRUNK_CELL=BUFx16f_ASAP7_75t_R \
	ISO_LEAF_CELL=BUFx12f_ASAP7_75t_R \
	ISO_LEAVES=4

# Grid and bumps, in um
TOP_GRID ?= \
	BUMP_MAP=$(CURDIR)/$(TOP_BUMPS) \
	BUMP_PITCH=50 \
	BUMP_PAD=16 \
	BUMP_FIRST_X=12 \
	BUMP_FIRST_Y=12 \
	MESH_WIDTH=1.6 \
	MESH_SPACING=1.0 \
	CUT_PITCH_M6_M7=0.078 \
	CUT_PITCH_M8_M9=0.114 \
	TILE_PIN_BAND=0.4

# Scan and placement. Repair prices 1% of period at 3% of area, near the
# layout tool's default: at 20% the top carried about 10,000 setup buffers
# (run 041), and cell area has a release target.
TOP_PLACE ?= \
	SCAN_GROUPS="clk_core:6:32 clk_fab:2:38" \
	SCAN_MAX_LENGTH=800 \
	PORT_BUFFER=BUFx2_ASAP7_75t_R \
	PLACE_DENSITY=0.60 \
	AREA_PER_PERIOD=3 \
	PLACE_SEED=1

TOP_SETTINGS = $(TOP_SETUP) $(TOP_FLOORPLAN) $(TOP_GRID) $(TOP_PLACE)

# Hold repair margin before the ECO: the ECO's 12 ps and the 1.3 ps by
# which estimates read hold better than the extraction (run 041). The ECO
# repairs what is left on extracted wires.
TOP_HOLD_MARGIN ?= 13.3

# The egress's east_data registers capture east_ready well ahead of the
# mean arrival that its 430 ps budget counts from, so their leaf nets are
# clocked later, behind one buffer each.
TOP_LATE_BUFFER ?= BUFx2_ASAP7_75t_SL

# Clock spine, trees and repair, in ps and um, on SS and FF in one session.
# The tiles' registers are clocked TILE_CLOCK_LEAD ahead of the top's, so a
# negative lead clocks them behind; with none, the port registers of both
# levels arrive together at SS. The west bus and chain inputs are not
# padded (PORT_HOLD_EXTRA=0), since flat timing counts their budgets from
# the top's own reference registers, and hold is repaired only below its
# margin (HOLD_BY_UNCERTAINTY).
TOP_CLOCK ?= \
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

# Fill, largest first, in each flavour
TOP_FILL  = DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
TOP_ROUTE = FILL_CELLS="$(foreach vt,$(TOP_VT),$(foreach cell,$(TOP_FILL),$(cell)_ASAP7_75t_$(vt)))"

# ECO on wires extracted as sign-off extracts them, in ps. Each margin is
# the release floor of sign-off slack (20 setup, 10 hold), the flow's
# largest optimistic difference from sign-off on its worst paths (run 040),
# and 1 ps for what moves after the last extraction (specification, section
# 13.5). The ECO puts LVT and then SLVT on the cells of paths below its
# setup margin before it sizes and buffers.
TOP_ECO ?= ECO_SETUP_MARGIN=22 ECO_HOLD_MARGIN=12 ECO_ROUNDS=3 ECO_FLAVOUR_STEPS="R:L L:SL"

# Each stage behind the tree stamps the settings up to its own, so that a
# change restarts the flow from the stage that reads it.
TOP_CLOCK_SETTINGS = $(TOP_SETTINGS) $(TOP_CLOCK)
TOP_ROUTE_SETTINGS = $(TOP_CLOCK_SETTINGS) $(TOP_ROUTE)
TOP_ECO_SETTINGS   = $(TOP_ROUTE_SETTINGS) $(TOP_ECO)

# Estimated loads of the grid before placement: 9 mW a tile, the top end of
# the 8 to 9 mW that 100 um of the column draws, each SRAM at 3 mW, and the
# rest of the top spread over its rows
TOP_IR_SETTINGS = \
	TILE_MW=9.0 \
	SRAM_MW=3.0 \
	TOP_LOGIC_MW=10.0 \
	SUPPLY_V=0.7 \
	IR_LIMIT_PCT=2.0

# Every top target runs on four threads, and its prerequisites keep their own.
$(TOP)/%: private THREADS := $(TOP_THREADS)

# ============================================================================
# Synthesis
# ============================================================================

# The tile is a black box with its slow timing view, and the SRAM a macro.
$(TOP)/stamps/1_synth: tools/synth.tcl $(TOP_RTL) $(TOP_SDC) $(TOP_TILE)/dtc_tile_SS.lib FORCE
	$(call stamp,$(TOP_VT))

$(TOP)/1_synth.v: $(TOP)/stamps/1_synth
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(call synthesize,dtc_top,$(TOP),$(TOP_SDC),$(TOP_RTL),-vt "$(TOP_VT)" -blackbox dtc_tile \
		-macro_lib $(TOP_SRAM_LIB) -macro_lib $(TOP_TILE)/dtc_tile_SS.lib) \
		|| { tail -20 $(TOP)/logs/1_synth.log; exit 1; }
	@cat $(TOP)/reports/synth_counts.txt

# ============================================================================
# Layout stages
# ============================================================================

# $(call top_stage,STAGE,SCRIPT,INPUTS)
define top_stage
$(TOP)/stamps/$(1): $(2) $(3) $(TOP_COMMON) FORCE
	$$(call stamp,$$(TOP_SETTINGS) $$(LAYOUT_VERSION))

$(TOP)/$(1).odb: $(TOP)/stamps/$(1)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	@echo "dtc_top: $(1)"
	@$$(TOP_SETTINGS) INPUT_DB=$(CURDIR)/$(filter %.odb,$(3)) OUTPUT_DB=$(CURDIR)/$(TOP)/$(1).odb \
		$$(call layout,$(2),$(TOP)/logs/$(1).log) \
		|| { tail -20 $(TOP)/logs/$(1).log; exit 1; }
endef

$(eval $(call top_stage,2_1_floorplan,flow/dtc_top/floorplan.tcl,$(TOP)/1_synth.v $(TOP_VIEWS)))
$(eval $(call top_stage,2_2_scan,flow/common/scan_swap.tcl,$(TOP)/2_1_floorplan.odb))
$(eval $(call top_stage,2_3_pdn,flow/dtc_top/pdn.tcl,$(TOP)/2_2_scan.odb $(TOP_BUMPS)))
$(eval $(call top_stage,3_1_place_rough,flow/dtc_top/place_rough.tcl,$(TOP)/2_3_pdn.odb))
$(eval $(call top_stage,3_2_scan_stitch,flow/common/scan_stitch.tcl,$(TOP)/3_1_place_rough.odb))
$(eval $(call top_stage,3_3_place,flow/dtc_top/place.tcl,$(TOP)/3_2_scan_stitch.odb $(TOP_SDC)))

$(TOP)/2_3_pdn.def: $(TOP)/2_3_pdn.odb ;
$(TOP)/3_3_place.def $(TOP)/3_3_place.v: $(TOP)/3_3_place.odb ;

# $(call top_late_stage,STAGE,SCRIPT,INPUTS,SETTINGS): a stage behind the
# tree, with the variable that holds its settings
define top_late_stage
$(TOP)/stamps/$(1): $(2) $(3) $(TOP_COMMON) flow/dtc_top/corners.tcl FORCE
	$$(call stamp,$$($(4)) $$(LAYOUT_VERSION))

$(TOP)/$(1).odb: $(TOP)/stamps/$(1)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	@echo "dtc_top: $(1)"
	@$$($(4)) INPUT_DB=$(CURDIR)/$(filter %.odb,$(3)) OUTPUT_DB=$(CURDIR)/$(TOP)/$(1).odb \
		$$(call layout,$(2),$(TOP)/logs/$(1).log) \
		|| { tail -20 $(TOP)/logs/$(1).log; exit 1; }

$(TOP)/$(1).def: $(TOP)/$(1).odb ;
endef

$(eval $(call top_late_stage,4_1_cts,flow/dtc_top/cts.tcl,$(TOP)/3_3_place.odb $(TOP_SDC),TOP_CLOCK_SETTINGS))
$(eval $(call top_late_stage,5_1_global_route,flow/dtc_top/global_route.tcl,$(TOP)/4_1_cts.odb $(TOP_SDC),TOP_ROUTE_SETTINGS))
$(eval $(call top_late_stage,5_2_fill,flow/dtc_top/fill.tcl,$(TOP)/5_1_global_route.odb,TOP_ROUTE_SETTINGS))
$(eval $(call top_late_stage,5_3_route,flow/dtc_top/route.tcl,$(TOP)/5_2_fill.odb $(TOP_SDC),TOP_ROUTE_SETTINGS))

$(eval $(call top_late_stage,5_4_eco,flow/dtc_top/eco.tcl,$(TOP)/5_3_route.odb $(TOP_SDC) flow/common/eco.tcl,TOP_ECO_SETTINGS))

$(TOP)/5_3_route.v: $(TOP)/5_3_route.odb ;
$(TOP)/5_4_eco.v $(TOP)/5_4_eco.spef: $(TOP)/5_4_eco.odb ;

# ============================================================================
# GDS
# ============================================================================

# Kit cells and the tiles stay instances of their own layouts. The SRAM
# has no layout and stays a black box.
TOP_LEFS      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,$(TOP_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(CURDIR)/$(TOP_TILE)/dtc_tile.lef $(TOP_SRAM_LEF)
TOP_KIT_GDS   = $(foreach vt,$(TOP_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_TILE_GDS  = $(TOP_TILE)/6_final.gds
TOP_BOXES     = fakeram7_2048x39

$(TOP)/stamps/6_gds: flow/dtc_top/stream.py $(TOP)/$(TOP_LAST_STAGE).def $(TOP_TILE_GDS) FORCE
	$(call stamp,$(TOP_LEFS) $(TOP_KIT_GDS) $(TOP_BOXES))

$(TOP)/6_final.gds: $(TOP)/stamps/6_gds
	@echo "dtc_top: gds"
	@klayout -zz -r flow/dtc_top/stream.py -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(TOP_LEFS)" -rd gds_files="$(TOP_KIT_GDS)" -rd block_gds="$(TOP_TILE_GDS)" \
		-rd boxes="$(TOP_BOXES)" -rd def_file=$(TOP)/$(TOP_LAST_STAGE).def -rd out=$@ > $(TOP)/logs/6_gds.log 2>&1 \
		|| { tail -20 $(TOP)/logs/6_gds.log; exit 1; }
	@tail -1 $(TOP)/logs/6_gds.log

# ============================================================================
# Bump map
# ============================================================================

# The committed map is written again only on request, from the floorplan.
.PHONY: top-bumps
top-bumps: $(TOP)/2_1_floorplan.odb
	$(TOP_SETTINGS) INPUT_DB=$(CURDIR)/$(TOP)/2_1_floorplan.odb $(call layout,flow/dtc_top/bumps.tcl,$(TOP)/logs/bumps.log) \
		|| { tail -20 $(TOP)/logs/bumps.log; exit 1; }
	@tail -1 $(TOP)/logs/bumps.log

# The feed points of the sign-off configuration follow the bump pins of the
# grid, and are also written again only on request.
.PHONY: top-sources
top-sources: $(TOP)/2_3_pdn.odb
	$(TOP_SETTINGS) INPUT_DB=$(CURDIR)/$(TOP)/2_3_pdn.odb SIGNOFF_CONFIG=$(CURDIR)/$(TOP_FEEDS) \
		$(call layout,flow/dtc_top/sources.tcl,$(TOP)/logs/sources.log) \
		|| { tail -20 $(TOP)/logs/sources.log; exit 1; }
	@tail -1 $(TOP)/logs/sources.log

# ============================================================================
# Grid drop before placement
# ============================================================================

$(TOP)/stamps/ir_grid: flow/dtc_top/ir_grid.tcl $(TOP)/2_3_pdn.odb FORCE
	$(call stamp,$(TOP_SETTINGS) $(TOP_IR_SETTINGS) $(LAYOUT_VERSION))

$(TOP)/reports/ir_grid.txt: $(TOP)/stamps/ir_grid
	$(TOP_SETTINGS) $(TOP_IR_SETTINGS) INPUT_DB=$(CURDIR)/$(TOP)/2_3_pdn.odb \
		$(call layout,flow/dtc_top/ir_grid.tcl,$(TOP)/logs/ir_grid.log) \
		|| { tail -20 $(TOP)/logs/ir_grid.log; exit 1; }
	@cat $@

# ============================================================================
# Checks
# ============================================================================

# Constraints of both modes, the placed top and its supplies
$(TOP)/stamps/checks: flow/common/checks.tcl $(TOP)/3_3_place.odb $(TOP_MODES) FORCE
	$(call stamp,$(TOP_SETTINGS) $(LAYOUT_VERSION))

$(TOP)/reports/checks.txt: $(TOP)/stamps/checks
	for mode in $(TOP_MODES); do \
		name=$$(basename $$mode .sdc); \
		$(TOP_SETTINGS) INPUT_DB=$(CURDIR)/$(TOP)/3_3_place.odb CHECK_SDC=$(CURDIR)/$$mode \
			REPORT=$(CURDIR)/$(TOP)/reports/checks_$$name.txt \
			$(call layout,flow/common/checks.tcl,$(TOP)/logs/checks_$$name.log) \
			|| { tail -30 $(TOP)/logs/checks_$$name.log; exit 1; }; \
	done
	cat $(foreach mode,$(TOP_MODES),$(TOP)/reports/checks_$(basename $(notdir $(mode))).txt) > $@
	@cat $@

# Floorplan targets, from the placed DEF, the bump map and these settings
$(TOP)/stamps/check_floorplan: scripts/check_top_floorplan.tcl $(TOP)/3_3_place.def $(TOP_BUMPS) $(TOP_FEEDS) FORCE
	$(call stamp,$(TOP_SETTINGS))

$(TOP)/reports/check_floorplan.txt: $(TOP)/stamps/check_floorplan
	$(TOP_SETTINGS) INPUT_DEF=$(CURDIR)/$(TOP)/3_3_place.def SIGNOFF_CONFIG=$(CURDIR)/$(TOP_FEEDS) REPORT=$(CURDIR)/$@ \
		$(call openroad,scripts/check_top_floorplan.tcl,$(TOP)/logs/check_floorplan.log) \
		|| { tail -30 $(TOP)/logs/check_floorplan.log; exit 1; }
	@cat $@

# The same targets on the filled and routed layout, whose repair and hold
# buffers must also keep out of the macros' halos
$(TOP)/stamps/check_final: scripts/check_top_floorplan.tcl $(TOP)/$(TOP_LAST_STAGE).def $(TOP_BUMPS) $(TOP_FEEDS) FORCE
	$(call stamp,$(TOP_SETTINGS))

$(TOP)/reports/check_final.txt: $(TOP)/stamps/check_final
	$(TOP_SETTINGS) INPUT_DEF=$(CURDIR)/$(TOP)/$(TOP_LAST_STAGE).def SIGNOFF_CONFIG=$(CURDIR)/$(TOP_FEEDS) REPORT=$(CURDIR)/$@ \
		$(call openroad,scripts/check_top_floorplan.tcl,$(TOP)/logs/check_final.log) \
		|| { tail -30 $(TOP)/logs/check_final.log; exit 1; }
	@cat $@

# ============================================================================
# Picture
# ============================================================================

# Placement without the grid and the physical cells, and the grid alone
$(TOP)/dtc_top_place.png: flow/dtc_top/picture.tcl $(TOP)/3_3_place.def
	$(TOP_SETTINGS) PICTURE_DEF=$(CURDIR)/$(TOP)/3_3_place.def PICTURE_PNG=$(CURDIR)/$@ \
		PICTURE_RESOLUTION=0.25 PICTURE_SHOW="Nets/Power false;Nets/Ground false;Instances/Physical/* false" \
		QT_QPA_PLATFORM=offscreen $(call openroad,flow/dtc_top/picture.tcl,$(TOP)/logs/picture_place.log) \
		|| { tail -20 $(TOP)/logs/picture_place.log; exit 1; }

$(TOP)/dtc_top_grid.png: flow/dtc_top/picture.tcl $(TOP)/2_3_pdn.def
	$(TOP_SETTINGS) PICTURE_DEF=$(CURDIR)/$(TOP)/2_3_pdn.def PICTURE_PNG=$(CURDIR)/$@ \
		PICTURE_RESOLUTION=0.25 PICTURE_SHOW="Instances/Physical/* false" \
		QT_QPA_PLATFORM=offscreen $(call openroad,flow/dtc_top/picture.tcl,$(TOP)/logs/picture_grid.log) \
		|| { tail -20 $(TOP)/logs/picture_grid.log; exit 1; }

# The routed top, small enough for the run records, without fillers
$(TOP)/dtc_top_final.png: flow/dtc_top/picture.tcl $(TOP)/$(TOP_LAST_STAGE).def
	$(TOP_SETTINGS) PICTURE_DEF=$(CURDIR)/$(TOP)/$(TOP_LAST_STAGE).def PICTURE_PNG=$(CURDIR)/$@ \
		PICTURE_RESOLUTION=0.6 PICTURE_SHOW="Instances/Physical/* false;Nets/Power false;Nets/Ground false" \
		QT_QPA_PLATFORM=offscreen $(call openroad,flow/dtc_top/picture.tcl,$(TOP)/logs/picture_final.log) \
		|| { tail -20 $(TOP)/logs/picture_final.log; exit 1; }

# Cells by unit with the hold buffers marked, after the tree's repair and
# after the ECO, each with a caption of the counts. A hold buffer takes the
# colour of the first of these stages that holds it.
TOP_PICTURE_RUN ?= commit $(shell git rev-parse --short HEAD)

# $(call top_cell_picture,STAGE,EARLIER_STAGES)
define top_cell_picture
$(TOP)/dtc_top_cells_$(1).png: flow/dtc_top/cell_picture.py $(TOP)/$(1).def $(foreach stage,$(2),$(TOP)/$(stage).def)
	@mkdir -p $(TOP)/logs
	@echo "dtc_top: cell picture of $(1)"
	@QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/dtc_top/cell_picture.py -rd lefs="$$(TOP_LEFS)" \
		-rd def_file=$(TOP)/$(1).def -rd stage=$(1) -rd stages="$(foreach stage,$(2),$(stage)=$(TOP)/$(stage).def)" \
		-rd title="dtc_top $(1)|$$(TOP_PICTURE_RUN)" -rd height=1600 -rd out=$$@ \
		-rd caption=$(TOP)/dtc_top_cells_$(1).txt > $(TOP)/logs/picture_cells_$(1).log 2>&1 \
		|| { tail -20 $(TOP)/logs/picture_cells_$(1).log; exit 1; }
	@tail -1 $(TOP)/logs/picture_cells_$(1).log

$(TOP)/dtc_top_cells_$(1).txt: $(TOP)/dtc_top_cells_$(1).png ;
endef

$(eval $(call top_cell_picture,4_1_cts,))
$(eval $(call top_cell_picture,$(TOP_LAST_STAGE),4_1_cts 5_1_global_route 5_3_route))

# ============================================================================
# Targets
# ============================================================================

.PHONY: top top-synth top-floorplan top-pdn top-ir-grid top-place top-cts top-route top-gds \
	top-checks top-picture top-cell-pictures top-final top-early top-signoff
top-synth:         $(TOP)/1_synth.v
top-floorplan:     $(TOP)/2_1_floorplan.odb
top-pdn:           $(TOP)/2_3_pdn.odb
top-ir-grid:       $(TOP)/reports/ir_grid.txt
top-place:         $(TOP)/3_3_place.odb
top-cts:           $(TOP)/4_1_cts.odb
top-route:         $(TOP)/$(TOP_LAST_STAGE).odb
top-gds:           $(TOP)/6_final.gds
top-checks:        $(TOP)/reports/checks.txt $(TOP)/reports/check_floorplan.txt
top-picture:       $(TOP)/dtc_top_place.png $(TOP)/dtc_top_grid.png
top-cell-pictures: $(TOP)/dtc_top_cells_4_1_cts.png $(TOP)/dtc_top_cells_$(TOP_LAST_STAGE).png
top-final:         top-gds $(TOP)/reports/check_final.txt $(TOP)/dtc_top_final.png
top:               top-place top-checks top-picture

top-early: $(TOP)/3_3_place.def
	$(call early,$(TOP_CONFIG),$(TOP)/3_3_place.def)

# The whole sign-off of the routed top, which reads the tile's own run
top-signoff: top-final
	$(SIGNOFF) run $(TOP_CONFIG) -j $(TOP_THREADS)

LEVEL_TARGETS += top

# ============================================================================
# Views for the integrator
# ============================================================================

# Each grade hands off its spare top with its spare tile and both spare
# maps, the base grade in build/handoff and a grade in the folder that its
# grade file names.
TOP_SPARES ?= $(BUILD)/dtc_top_spares

TOP_HANDOFF_DIR        := $(TOP_SPARES)
TOP_HANDOFF_STAGE      := $(SPARE_STAGE)
TOP_HANDOFF_TILE       := $(TILE_SPARES)
TOP_HANDOFF_TILE_STAGE := $(SPARE_STAGE)
TOP_HANDOFF_TILE_GDS   := $(TOP_HANDOFF_TILE)/$(TOP_HANDOFF_TILE_STAGE).gds
TOP_HANDOFF_MAPS       := dtc_top_spares.tsv=$(TOP_SPARES)/reports/spare_map.tsv \
                          dtc_tile_spares.tsv=$(TILE_SPARES)/reports/spare_map.tsv

# The ECO stage may add SLVT cells to a top synthesized without them
TOP_HANDOFF_VT := $(strip $(TOP_VT) $(filter-out $(TOP_VT),SL))

# Abstract and timing models of the routed top, one corner a session, from
# the constraints without their driving cells. Each session reads the tiles'
# view of its own corner.
TOP_VIEW_DIR     := $(TOP_HANDOFF_DIR)/views
TOP_VIEW_CORNERS := SS TT FF
TOP_VIEW_LIBS    := $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEW_DIR)/dtc_top_$(corner).lib)
TOP_TILE_LIBS    := $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_HANDOFF_TILE)/dtc_tile_$(corner).lib)

$(TOP)/5_3_route.spef: $(TOP)/5_3_route.odb ;

$(TOP_VIEW_DIR)/stamps/views: flow/dtc_top/views.tcl $(TOP_HANDOFF_DIR)/$(TOP_HANDOFF_STAGE).odb $(TOP_HANDOFF_DIR)/$(TOP_HANDOFF_STAGE).spef \
		$(TOP_SDC) $(TOP_TILE_LIBS) $(TOP_COMMON) FORCE
	$(call stamp,$(TOP_SETUP) $(TOP_VIEW_CORNERS) $(TOP_HANDOFF_DIR) $(TOP_HANDOFF_STAGE) $(LAYOUT_VERSION) $(TOP_HANDOFF_TILE))

$(TOP_VIEW_DIR)/dtc_top.lef: $(TOP_VIEW_DIR)/stamps/views
	@mkdir -p $(TOP_VIEW_DIR)/logs
	@echo "dtc_top: views"
	@for corner in $(TOP_VIEW_CORNERS); do \
		$(TOP_SETUP) BUILD_DIR=$(CURDIR)/$(TOP_HANDOFF_DIR) VT_LIST="$(TOP_HANDOFF_VT)" CORNER=$$corner STAGE=$(TOP_HANDOFF_STAGE) \
			MACRO_LIBS="$(CURDIR)/$(TOP_HANDOFF_TILE)/dtc_tile_@CORNER@.lib $(TOP_SRAM_LIB)" \
			MACRO_LEFS="$(CURDIR)/$(TOP_HANDOFF_TILE)/dtc_tile.lef $(TOP_SRAM_LEF)" \
			$(call layout,flow/dtc_top/views.tcl,$(TOP_VIEW_DIR)/logs/views_$$corner.log) \
			|| { tail -20 $(TOP_VIEW_DIR)/logs/views_$$corner.log; exit 1; }; \
	done
	@tail -1 $(TOP_VIEW_DIR)/logs/views_SS.log

$(TOP_VIEW_LIBS): $(TOP_VIEW_DIR)/dtc_top.lef ;

# ============================================================================
# Hand-off constraints
# ============================================================================

# Each mode's constraints for each corner of the views, with the port budgets
# resolved to numbers on the routed layout, so that they need nothing from
# the sign-off command. The sequential views are the checks' copies, in which
# a clock gate held open in the shift mode passes its edge, as at sign-off.
TOP_SDC_DIR   := $(TOP_VIEW_DIR)/sdc
TOP_SDC_MODES := func shift
TOP_SDC_FILES := $(foreach mode,$(TOP_SDC_MODES),$(foreach corner,$(TOP_VIEW_CORNERS),dtc_top_$(mode)_$(corner).sdc))

# $(call top_mode_sdc,MODE): the level's constraints of one mode
top_mode_sdc = $(filter %.$(1).sdc,$(TOP_MODES))

# The sequential views without the clock gates' condition, from the check
# folder of the base grade or of the grade
HANDOFF_LIBERTY ?= $(BUILD)/checks/liberty

# $(call top_liberty,CORNER,TILE_LIB): the cells' views of every flavour,
# the tile's and the SRAM's
top_liberty = $(foreach vt,$(TOP_HANDOFF_VT),\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) $(2) $(TOP_SRAM_LIB)

# $(call top_handoff_sdc,MODE,CORNER)
define top_handoff_sdc
$(TOP_SDC_DIR)/dtc_top_$(1)_$(2).sdc: flow/dtc_top/handoff_sdc.tcl $(call top_mode_sdc,$(1)) \
		$(TOP_HANDOFF_DIR)/$(TOP_HANDOFF_STAGE).def $(TOP_HANDOFF_DIR)/$(TOP_HANDOFF_STAGE).spef $(call top_liberty,$(2),$(TOP_HANDOFF_TILE)/dtc_tile_$(2).lib)
	@mkdir -p $(TOP_SDC_DIR)
	@echo "dtc_top: constraints, $(1) at $(2)"
	@PLATFORM_DIR=$(PLATFORM_DIR) VT_LIST="$(TOP_HANDOFF_VT)" MACRO_LEFS="$(TOP_HANDOFF_TILE)/dtc_tile.lef $(TOP_SRAM_LEF)" \
		LIBERTY="$(call top_liberty,$(2),$(TOP_HANDOFF_TILE)/dtc_tile_$(2).lib)" DEF=$(TOP_HANDOFF_DIR)/$(TOP_HANDOFF_STAGE).def \
		SPEF=$(TOP_HANDOFF_DIR)/$(TOP_HANDOFF_STAGE).spef SDC=$(call top_mode_sdc,$(1)) MODE=$(1) CORNER=$(2) OUTPUT=$$@ \
		SLACKS=$(TOP_SDC_DIR)/dtc_top_$(1)_$(2).slacks \
		$$(call openroad,flow/dtc_top/handoff_sdc.tcl,$(TOP_SDC_DIR)/dtc_top_$(1)_$(2).log) \
		|| { tail -20 $(TOP_SDC_DIR)/dtc_top_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(TOP_SDC_MODES),$(foreach corner,$(TOP_VIEW_CORNERS),$(eval $(call top_handoff_sdc,$(mode),$(corner)))))

# ============================================================================
# Hand-off
# ============================================================================

# What the integrator receives, as NAME=SOURCE. The top's GDS already holds
# the tiles' layout, and the tile's own files serve flat timing at the next
# level.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_FILES = \
	dtc_top.gds=$(TOP_HANDOFF_DIR)/6_final.gds \
	dtc_top.lef=$(TOP_VIEW_DIR)/dtc_top.lef \
	$(foreach corner,$(TOP_VIEW_CORNERS),dtc_top_$(corner).lib=$(TOP_VIEW_DIR)/dtc_top_$(corner).lib) \
	dtc_top.v=$(TOP_HANDOFF_DIR)/$(TOP_HANDOFF_STAGE).v \
	dtc_top.spef=$(TOP_HANDOFF_DIR)/$(TOP_HANDOFF_STAGE).spef \
	$(foreach file,$(TOP_SDC_FILES),$(file)=$(TOP_SDC_DIR)/$(file)) \
	dtc_top.upf=rtl/dtc_top.upf \
	dtc_top_bumps.csv=$(TOP_BUMPS) \
	dtc_tile.gds=$(TOP_HANDOFF_TILE_GDS) \
	dtc_tile.lef=$(TOP_HANDOFF_TILE)/dtc_tile.lef \
	$(foreach corner,$(TOP_VIEW_CORNERS),dtc_tile_$(corner).lib=$(TOP_HANDOFF_TILE)/dtc_tile_$(corner).lib) \
	dtc_tile.v=$(TOP_HANDOFF_TILE)/$(TOP_HANDOFF_TILE_STAGE).v \
	dtc_tile.spef=$(TOP_HANDOFF_TILE)/$(TOP_HANDOFF_TILE_STAGE).spef \
	integration.rst=doc/integration.rst \
	$(TOP_HANDOFF_MAPS)
HANDOFF_SOURCES = $(foreach file,$(HANDOFF_FILES),$(lastword $(subst =, ,$(file))))

# $(call gather,FOLDER,FILES): copies FILES (NAME=SOURCE) into FOLDER and
# seals it with their hashes. A missing or empty source fails, and takes
# the folder away, so that no partial hand-off is left to pass for one.
define gather
	@rm -rf $(1) && mkdir -p $(1)
	@missing=0; \
	for file in $(2); do \
		name=$${file%%=*}; source=$${file#*=}; \
		if [ -s "$$source" ]; then cp "$$source" $(1)/$$name; \
		else echo "handoff: $$source is missing or empty"; missing=$$((missing + 1)); fi; \
	done; \
	if [ $$missing -ne 0 ]; then rm -rf $(1); echo "handoff: $$missing files missing or empty"; exit 1; fi
	@cd $(1) && sha256sum $(foreach file,$(2),$(firstword $(subst =, ,$(file)))) > manifest.sha256.new
	@mv $(1)/manifest.sha256.new $(1)/manifest.sha256
	@echo "handoff: $(words $(2)) files in $(1)"
endef

# Each gathered constraint file is read once in a plain timing session with
# the gathered netlist, parasitics and tile view, and any message while it is
# read fails the hand-off, as does a port slack that differs from the source
# constraints'. The hand-off is taken away on a failure.
HANDOFF_READ := $(TOP_VIEW_DIR)/read

# $(call handoff_read,MODE,CORNER)
handoff_read = LIBERTY="$(call top_liberty,$(2),$(HANDOFF)/dtc_tile_$(2).lib)" NETLIST=$(HANDOFF)/dtc_top.v \
	SPEF=$(HANDOFF)/dtc_top.spef SDC=$(HANDOFF)/dtc_top_$(1)_$(2).sdc SLACKS=$(TOP_SDC_DIR)/dtc_top_$(1)_$(2).slacks \
	REPORT=$(HANDOFF_READ)/dtc_top_$(1)_$(2).txt $(call timer,scripts/handoff_read.tcl,$(HANDOFF_READ)/dtc_top_$(1)_$(2).log) \
	|| { tail -20 $(HANDOFF_READ)/dtc_top_$(1)_$(2).log; failed=$$((failed + 1)); }; \
	messages=$$(sed -n '/^handoff_read: constraints start/,/^handoff_read: constraints end/p' \
		$(HANDOFF_READ)/dtc_top_$(1)_$(2).log | grep -ci -E 'warning|error' || true); \
	if [ "$$messages" -ne 0 ]; then \
		echo "handoff: $$messages messages while dtc_top_$(1)_$(2).sdc is read"; failed=$$((failed + 1)); fi

$(TOP_VIEW_DIR)/stamps/handoff: $(HANDOFF_SOURCES) scripts/handoff_read.tcl FORCE
	$(call stamp,$(HANDOFF_FILES))

$(HANDOFF)/manifest.sha256: $(TOP_VIEW_DIR)/stamps/handoff
	@echo "dtc_top: handoff"
	$(call gather,$(HANDOFF),$(HANDOFF_FILES))
	@rm -rf $(HANDOFF_READ) && mkdir -p $(HANDOFF_READ)
	@failed=0; \
	$(foreach mode,$(TOP_SDC_MODES),$(foreach corner,$(TOP_VIEW_CORNERS),$(call handoff_read,$(mode),$(corner));)) \
	cat $(HANDOFF_READ)/*.txt; \
	if [ $$failed -ne 0 ]; then rm -f $@; echo "handoff: $$failed failures in reading the constraints"; exit 1; fi
	@cat $@

.PHONY: top-views top-constraints handoff
top-views:       $(TOP_VIEW_DIR)/dtc_top.lef
top-constraints: $(addprefix $(TOP_SDC_DIR)/,$(TOP_SDC_FILES))
handoff:         $(HANDOFF)/manifest.sha256

# ============================================================================
# Agreement with sign-off
# ============================================================================

# The flow's slack, with the tiles on their views, on the 20 worst setup
# paths at SS and hold paths at FF of each mode in a sign-off run of this
# layout, beside sign-off's own. TOP_AGREE_RUN names the run folder.
TOP_AGREE_RUN ?= $(BUILD)/signoff/$(notdir $(TOP))
TOP_AGREE     := $(TOP)/agreement

.PHONY: top-agreement
top-agreement: $(TOP)/$(TOP_LAST_STAGE).odb $(TOP)/$(TOP_LAST_STAGE).spef
	@mkdir -p $(TOP_AGREE) $(TOP)/logs
	python3 scripts/timing_agreement.py paths --run $(TOP_AGREE_RUN) --modes func shift --out $(TOP_AGREE)/paths.tsv
	@for sdc in $(TOP_MODES); do \
		mode=$$(basename $$sdc .sdc); mode=$${mode##*.}; \
		$(TOP_ECO_SETTINGS) INPUT_DB=$(CURDIR)/$(TOP)/$(TOP_LAST_STAGE).odb AGREE_MODE=$$mode \
			AGREE_SDC=$(CURDIR)/$$sdc AGREE_SPEF=$(CURDIR)/$(TOP)/$(TOP_LAST_STAGE).spef \
			AGREE_PATHS=$(CURDIR)/$(TOP_AGREE)/paths.tsv AGREE_OUT=$(CURDIR)/$(TOP_AGREE)/flow_$$mode.tsv \
			$(call layout,flow/dtc_top/agreement.tcl,$(TOP)/logs/agreement_$$mode.log) \
			|| { tail -20 $(TOP)/logs/agreement_$$mode.log; exit 1; }; \
	done
	python3 scripts/timing_agreement.py table --paths $(TOP_AGREE)/paths.tsv \
		--flow $(TOP_AGREE)/flow_func.tsv $(TOP_AGREE)/flow_shift.tsv \
		--title "dtc_top: flow against sign-off slack" --out $(TOP_AGREE)/agreement.rst
