# ============================================================================
# rules.mk: spare cell stage of the routed top
# ============================================================================

TOP_SPARES       ?= $(BUILD)/dtc_top_spares
TOP_SPARES_START ?= $(TOP)/$(TOP_LAST_STAGE)

# The tile views that the start was routed on, for its own timing
TOP_SPARES_START_TILE ?= $(TOP_TILE)

# ============================================================================
# Settings
# ============================================================================

# Flavours, LEFs and kit GDS of the start's cells
ECO_VT      ?= $(TOP_VT)
ECO_LEFS    ?= $(TOP_LEFS)
ECO_KIT_GDS ?= $(TOP_KIT_GDS)

# Spares take the top's main flavour, RVT, on VDD. The cover plans each
# register within TOP_SPARE_PLAN of a cluster centre, which leaves room
# below the specification's 25 um for legalization. It then adds clusters
# until two stand within the plan of the median point of the AHB
# registers, and two of the read data's last cells at the AHB ports, where
# the register map's read mux, the ID word's among them, ends.
TOP_SPARE_VT       := R
TOP_SPARE_DISTANCE := 25
TOP_SPARE_PLAN     := 20
TOP_SPARE_STEP     := 4
TOP_SPARE_NEAR     := u_ahb_regs. port:ahb_hrdata

TOP_SPARES_TILE_VIEWS = $(foreach tile,$(TILE_SPARES) $(TOP_SPARES_START_TILE),\
                          $(tile)/dtc_tile.lef $(tile)/dtc_tile_SS.lib $(tile)/dtc_tile_FF.lib)
TOP_SPARES_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,$(ECO_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(abspath $(TILE_SPARES))/dtc_tile.lef $(TOP_SRAM_LEF)
TOP_SPARES_FILL = $(foreach vt,$(ECO_VT),$(foreach cell,$(TOP_FILL),$(cell)_ASAP7_75t_$(vt)))

TOP_SPARES_SETTINGS = \
	$(TOP_ECO_SETTINGS) BUILD_DIR=$(abspath $(TOP_SPARES)) THREADS=4 STAGE=$(SPARE_STAGE) \
	VT_LIST="$(ECO_VT)" \
	MACRO_LIBS="$(abspath $(TILE_SPARES))/dtc_tile_@CORNER@.lib $(TOP_SRAM_LIB)" \
	MACRO_LEFS="$(abspath $(TILE_SPARES))/dtc_tile.lef $(TOP_SRAM_LEF)" \
	SPARE_LEFS="$(TOP_SPARES_LEFS)" START_DEF=$(abspath $(TOP_SPARES_START)).def \
	SPARE_CENTRES=$(abspath $(TOP_SPARES))/reports/spare_centres.tsv \
	SPARE_CELLS="$(call spare_cells,$(TOP_SPARE_VT))" SPARE_TIE=tielo SPARE_TIE_PIN=L \
	SPARE_POWER=VDD SPARE_GROUND=VSS FILL_CELLS="$(TOP_SPARES_FILL)" \
	SPARE_PLACE_ROUNDS=$(SPARE_PLACE_ROUNDS) SPARE_SEAT_WINDOW=$(SPARE_SEAT_WINDOW) SPARES_LOADER=$(CURDIR)/flow/dtc_top/corners.tcl

# The start's timing on the tile views it was routed on
TOP_SPARES_START_SETTINGS = $(TOP_SPARES_SETTINGS) \
	MACRO_LIBS="$(abspath $(TOP_SPARES_START_TILE))/dtc_tile_@CORNER@.lib $(TOP_SRAM_LIB)" \
	MACRO_LEFS="$(abspath $(TOP_SPARES_START_TILE))/dtc_tile.lef $(TOP_SRAM_LEF)"

# ============================================================================
# Stage
# ============================================================================

$(TOP_SPARES)/stamps/centres: scripts/spare_centres.py scripts/spare_layout.py $(TOP_SPARES_START).def \
		$(TILE_SPARES)/dtc_tile.lef FORCE
	$(call stamp,$(TOP_SPARE_PLAN) $(TOP_SPARE_STEP) $(TOP_SPARE_NEAR) $(SPARE_CLUSTER) $(SPARE_SHARE))

$(TOP_SPARES)/reports/spare_centres.tsv: $(TOP_SPARES)/stamps/centres
	@mkdir -p $(@D)
	python3 scripts/spare_centres.py --def $(TOP_SPARES_START).def --lef $(TOP_SPARES_LEFS) \
		--radius $(TOP_SPARE_PLAN) --step $(TOP_SPARE_STEP) --near $(TOP_SPARE_NEAR) \
		--share $(SPARE_SHARE) --cluster-size $(SPARE_CLUSTER_SIZE) --out $@

$(TOP_SPARES)/stamps/$(SPARE_STAGE): $(SPARE_SCRIPTS) flow/dtc_top/corners.tcl $(LAYOUT_HOOK) $(TOP_SDC) \
		$(TOP_SPARES_START).def $(TOP_SPARES_START).odb $(TOP_SPARES_START).spef $(TOP_SPARES_TILE_VIEWS) \
		$(TOP_SPARES)/reports/spare_centres.tsv FORCE
	$(call stamp,$(TOP_SPARES_SETTINGS) $(SPARE_ROUTE_ROUNDS) $(TOP_SPARE_DISTANCE) $(LAYOUT_VERSION))

$(TOP_SPARES)/$(SPARE_STAGE).odb: $(TOP_SPARES)/stamps/$(SPARE_STAGE)
	@mkdir -p $(TOP_SPARES)/logs $(TOP_SPARES)/reports
	@echo "dtc_top_spares: $(SPARE_STAGE) on $(TOP_SPARES_START)"
	$(call spare_rounds,$(TOP_SPARES),$(TOP_SPARES_SETTINGS))
	python3 flow/common/def_nets.py compare --start $(TOP_SPARES_START).def --final $(TOP_SPARES)/$(SPARE_STAGE).def \
		--report $(TOP_SPARES)/reports/$(SPARE_STAGE)_nets.txt
	python3 scripts/spare_map.py --def $(TOP_SPARES)/$(SPARE_STAGE).def --lef $(TOP_SPARES_LEFS) \
		--cluster-size $(SPARE_CLUSTER_SIZE) --share $(SPARE_SHARE) --max-distance $(TOP_SPARE_DISTANCE) \
		--near $(TOP_SPARE_NEAR) --near-distance $(TOP_SPARE_DISTANCE) \
		--power VDD --ground VSS --map $(TOP_SPARES)/reports/spare_map.tsv \
		--report $(TOP_SPARES)/reports/$(SPARE_STAGE)_map.txt
	$(call spare_timing,$(TOP_SPARES),$(TOP_SPARES_START_SETTINGS),start,$(TOP_SPARES_START))
	$(call spare_timing,$(TOP_SPARES),$(TOP_SPARES_SETTINGS),spares,$(TOP_SPARES)/$(SPARE_STAGE))
	@python3 scripts/spare_report.py --title "dtc_top $(SPARE_STAGE): spare cells on $(notdir $(TOP_SPARES_START))" \
		--section "Cells" $(TOP_SPARES)/reports/$(SPARE_STAGE)_place.txt \
		--section "Tie routing in the scratch session" $(TOP_SPARES)/reports/$(SPARE_STAGE)_route.txt \
		--section "Net entries against the start DEF" $(TOP_SPARES)/reports/$(SPARE_STAGE)_nets.txt \
		--section "Clusters, distances and supplies" $(TOP_SPARES)/reports/$(SPARE_STAGE)_map.txt \
		--before $(TOP_SPARES)/reports/$(SPARE_STAGE)_timing_start.txt \
		--after $(TOP_SPARES)/reports/$(SPARE_STAGE)_timing_spares.txt \
		--out $(TOP_SPARES)/reports/$(SPARE_STAGE).txt

$(TOP_SPARES)/$(SPARE_STAGE).def $(TOP_SPARES)/$(SPARE_STAGE).v $(TOP_SPARES)/$(SPARE_STAGE).spef \
$(TOP_SPARES)/reports/$(SPARE_STAGE).txt $(TOP_SPARES)/reports/spare_map.tsv: $(TOP_SPARES)/$(SPARE_STAGE).odb ;

$(TOP_SPARES)/stamps/$(SPARE_STAGE) $(TOP_SPARES)/$(SPARE_STAGE).odb: private override THREADS := 4

# ============================================================================
# GDS
# ============================================================================

# The top's stream script, with the spare tile's GDS for the eight tiles
TOP_SPARES_GDS_LEFS = $(subst $(CURDIR)/$(TOP_TILE)/dtc_tile.lef,$(abspath $(TILE_SPARES))/dtc_tile.lef,$(ECO_LEFS))

$(TOP_SPARES)/stamps/6_gds: flow/dtc_top/stream.py $(TOP_SPARES)/$(SPARE_STAGE).def $(TILE_SPARES)/$(SPARE_STAGE).gds FORCE
	$(call stamp,$(TOP_SPARES_GDS_LEFS) $(ECO_KIT_GDS) $(TOP_BOXES))

$(TOP_SPARES)/6_final.gds: $(TOP_SPARES)/stamps/6_gds
	@echo "dtc_top_spares: gds"
	@klayout -zz -r flow/dtc_top/stream.py -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(TOP_SPARES_GDS_LEFS)" -rd gds_files="$(ECO_KIT_GDS)" -rd block_gds="$(TILE_SPARES)/$(SPARE_STAGE).gds" \
		-rd boxes="$(TOP_BOXES)" -rd def_file=$(TOP_SPARES)/$(SPARE_STAGE).def -rd out=$@ > $(TOP_SPARES)/logs/6_gds.log 2>&1 \
		|| { tail -20 $(TOP_SPARES)/logs/6_gds.log; exit 1; }
	@tail -1 $(TOP_SPARES)/logs/6_gds.log

# ============================================================================
# Picture and planted fault
# ============================================================================

$(TOP_SPARES)/dtc_top_spares.png: scripts/spare_picture.py $(TOP_SPARES)/$(SPARE_STAGE).def
	$(call spare_picture,$(TOP_SPARES_LEFS),$(TOP_SPARES)/$(SPARE_STAGE).def,dtc_top with spare cells,$@)

TOP_SPARES_FAULT_NET := _00001_

.PHONY: top-spares top-spares-picture top-spares-fault
top-spares: $(TOP_SPARES)/6_final.gds
top-spares-picture: $(TOP_SPARES)/dtc_top_spares.png
top-spares-fault: $(TOP_SPARES)/$(SPARE_STAGE).def
	$(call spare_nets_fault,$(TOP_SPARES),$(TOP_SPARES_START),$(TOP_SPARES_FAULT_NET))

spare-maps: $(TOP_SPARES)/reports/spare_map.tsv

# ============================================================================
# Own checks
# ============================================================================

# The own checks on the spare top, with the spare tile and its sign-off
# run, in a folder of their own. The chains were stitched in the placements
# of the routed top and of the tile, and no spare sits on them.
SPARE_CHECKS = CHECKS=$(CHECKS)_spares \
	CHECK_TOP=$(TOP_SPARES) CHECK_TOP_STAGE=$(SPARE_STAGE) CHECK_TOP_START=$(TOP) \
	CHECK_TILE=$(TILE_SPARES) CHECK_TILE_STAGE=$(SPARE_STAGE) CHECK_TILE_START=$(TILE) \
	CHECK_TILE_RUN=$(BUILD)/signoff/$(notdir $(TILE_SPARES))

.PHONY: own-checks-spares
own-checks-spares:
	@$(MAKE) --no-print-directory own-checks $(SPARE_CHECKS)
