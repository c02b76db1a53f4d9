# ============================================================================
# rules.mk: spare cell stage of the routed tile
# ============================================================================

TILE_SPARES       ?= $(BUILD)/dtc_tile_spares
TILE_SPARES_START ?= $(TILE)/6_final
SPARE_STAGE       := 7_1_spares

# ============================================================================
# Clusters, shared with the top
# ============================================================================

# Kind, cell and count a cluster. Every input goes to the cluster's TIELO,
# and every output is left open, TIEHI's too, as a spare constant.
SPARE_CLUSTER = inv:INVx1:2 buf:BUFx2:2 nand2:NAND2x1:2 nor2:NOR2x1:2 and2:AND2x2:1 or2:OR2x2:1 \
                xor2:XOR2x2:1 ao22:AO22x1:1 sdfh:SDFHx1:1 tielo:TIELOx1:1 tiehi:TIEHIx1:1
SPARE_CLUSTER_SIZE = $(shell echo $$(( $(foreach entry,$(SPARE_CLUSTER),$(lastword $(subst :, ,$(entry))) +) 0 )))

# $(call spare_cells,VT)
spare_cells = $(foreach entry,$(SPARE_CLUSTER),$(word 1,$(subst :, ,$(entry))):$(word 2,$(subst :, ,$(entry)))_ASAP7_75t_$(1):$(word 3,$(subst :, ,$(entry))))

# The share of logic cells and the rounds of the stage: placement rounds
# move a spare off a place without room on M2, and route rounds place again
# around a pin that the router found shut in. A scan flop, which has M2 of
# its own, is seated first within SPARE_SEAT_WINDOW um of its centre.
SPARE_SHARE        := 0.01
SPARE_PLACE_ROUNDS := 60
SPARE_ROUTE_ROUNDS := 8
SPARE_SEAT_WINDOW  := 20

SPARE_SCRIPTS := flow/common/spares.tcl flow/common/def_nets.py flow/common/wires.tcl flow/common/extract.tcl \
                 scripts/spare_layout.py scripts/spare_centres.py scripts/spare_map.py scripts/spare_report.py

# ============================================================================
# Settings
# ============================================================================

# Spares take the tile's main flavour, RVT, and its own supplies, which the
# top joins to VDD_SW. Distances are the specification's, in um.
TILE_SPARE_VT       := R
TILE_SPARE_GRID     := 3x4
TILE_SPARE_DISTANCE := 20

TILE_SPARES_SETTINGS = \
	$(TILE_BASE) BUILD_DIR=$(abspath $(TILE_SPARES)) THREADS=4 STAGE=$(SPARE_STAGE) \
	SPARE_LEFS="$(TILE_LEFS)" START_DEF=$(abspath $(TILE_SPARES_START)).def \
	SPARE_CENTRES=$(abspath $(TILE_SPARES))/reports/spare_centres.tsv \
	SPARE_CELLS="$(call spare_cells,$(TILE_SPARE_VT))" SPARE_TIE=tielo SPARE_TIE_PIN=L \
	SPARE_POWER=VDD SPARE_GROUND=VSS \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M5 FILL_CELLS="$(TILE_FILL)" \
	SPARE_PLACE_ROUNDS=$(SPARE_PLACE_ROUNDS) SPARE_SEAT_WINDOW=$(SPARE_SEAT_WINDOW) \
	TIMING_CORNERS="SS FF" SPARES_LOADER=$(FLOW_COMMON)/load.tcl

# ============================================================================
# Stage
# ============================================================================

# $(call spare_rounds,FOLDER,SETTINGS): placement and a scratch route, again
# while the route asks for it (exit 3), then the tie wiring spliced into the
# placed DEF and the final database written from it
define spare_rounds
	@rm -f $(1)/$(SPARE_STAGE)_avoid.tsv
	@round=1; while :; do \
		echo "$(notdir $(1)): $(SPARE_STAGE), round $$round"; \
		$(2) SPARES_STEP=place $(call layout,flow/common/spares.tcl,$(1)/logs/$(SPARE_STAGE)_place_$$round.log) \
			|| { tail -20 $(1)/logs/$(SPARE_STAGE)_place_$$round.log; exit 1; }; \
		grep '^spares:' $(1)/logs/$(SPARE_STAGE)_place_$$round.log | tail -1 || true; \
		status=0; \
		$(2) SPARES_STEP=route $(call layout,flow/common/spares.tcl,$(1)/logs/$(SPARE_STAGE)_route_$$round.log) \
			|| status=$$?; \
		grep '^spares:' $(1)/logs/$(SPARE_STAGE)_route_$$round.log || true; \
		if [ $$status -eq 0 ]; then break; fi; \
		if [ $$status -ne 3 ] || [ $$round -ge $(SPARE_ROUTE_ROUNDS) ]; then \
			tail -20 $(1)/logs/$(SPARE_STAGE)_route_$$round.log; exit 1; \
		fi; \
		round=$$((round + 1)); \
	done
	python3 flow/common/def_nets.py splice --placed $(1)/$(SPARE_STAGE)_placed.def \
		--routed $(1)/$(SPARE_STAGE)_ties.def --out $(1)/$(SPARE_STAGE)_spliced.def
	@$(2) SPARES_STEP=finish $(call layout,flow/common/spares.tcl,$(1)/logs/$(SPARE_STAGE)_finish.log) \
		|| { tail -20 $(1)/logs/$(SPARE_STAGE)_finish.log; exit 1; }
endef

# $(call spare_timing,FOLDER,SETTINGS,NAME,LAYOUT): the flow's figures of
# one layout, from its database and extraction
define spare_timing
	@$(2) SPARES_STEP=timing INPUT_DB=$(abspath $(4)).odb INPUT_SPEF=$(abspath $(4)).spef \
		TIMING_REPORT=$(abspath $(1))/reports/$(SPARE_STAGE)_timing_$(3).txt \
		$(call layout,flow/common/spares.tcl,$(1)/logs/$(SPARE_STAGE)_timing_$(3).log) \
		|| { tail -20 $(1)/logs/$(SPARE_STAGE)_timing_$(3).log; exit 1; }
endef

$(TILE_SPARES)/stamps/centres: scripts/spare_centres.py scripts/spare_layout.py $(TILE_SPARES_START).def FORCE
	$(call stamp,$(TILE_SPARE_GRID) $(SPARE_CLUSTER) $(SPARE_SHARE))

$(TILE_SPARES)/reports/spare_centres.tsv: $(TILE_SPARES)/stamps/centres
	@mkdir -p $(@D)
	python3 scripts/spare_centres.py --def $(TILE_SPARES_START).def --lef $(TILE_LEFS) --grid $(TILE_SPARE_GRID) \
		--share $(SPARE_SHARE) --cluster-size $(SPARE_CLUSTER_SIZE) --out $@

$(TILE_SPARES)/stamps/$(SPARE_STAGE): $(SPARE_SCRIPTS) flow/common/load.tcl $(TILE_SDC) $(TILE_SPARES_START).def \
		$(TILE_SPARES_START).odb $(TILE_SPARES_START).spef $(TILE_SPARES)/reports/spare_centres.tsv FORCE
	$(call stamp,$(TILE_SPARES_SETTINGS) $(SPARE_ROUTE_ROUNDS) $(TILE_SPARE_DISTANCE) $(LAYOUT_VERSION))

$(TILE_SPARES)/$(SPARE_STAGE).odb: $(TILE_SPARES)/stamps/$(SPARE_STAGE)
	@mkdir -p $(TILE_SPARES)/logs $(TILE_SPARES)/reports
	@echo "dtc_tile_spares: $(SPARE_STAGE) on $(TILE_SPARES_START)"
	$(call spare_rounds,$(TILE_SPARES),$(TILE_SPARES_SETTINGS))
	python3 flow/common/def_nets.py compare --start $(TILE_SPARES_START).def --final $(TILE_SPARES)/$(SPARE_STAGE).def \
		--report $(TILE_SPARES)/reports/$(SPARE_STAGE)_nets.txt
	python3 scripts/spare_map.py --def $(TILE_SPARES)/$(SPARE_STAGE).def --lef $(TILE_LEFS) \
		--cluster-size $(SPARE_CLUSTER_SIZE) --share $(SPARE_SHARE) --max-distance $(TILE_SPARE_DISTANCE) \
		--power VDD --ground VSS --map $(TILE_SPARES)/reports/spare_map.tsv \
		--report $(TILE_SPARES)/reports/$(SPARE_STAGE)_map.txt
	$(call spare_timing,$(TILE_SPARES),$(TILE_SPARES_SETTINGS),start,$(TILE_SPARES_START))
	$(call spare_timing,$(TILE_SPARES),$(TILE_SPARES_SETTINGS),spares,$(TILE_SPARES)/$(SPARE_STAGE))
	@python3 scripts/spare_report.py --title "dtc_tile $(SPARE_STAGE): spare cells on $(notdir $(TILE_SPARES_START))" \
		--section "Cells" $(TILE_SPARES)/reports/$(SPARE_STAGE)_place.txt \
		--section "Tie routing in the scratch session" $(TILE_SPARES)/reports/$(SPARE_STAGE)_route.txt \
		--section "Net entries against the start DEF" $(TILE_SPARES)/reports/$(SPARE_STAGE)_nets.txt \
		--section "Clusters, distances and supplies" $(TILE_SPARES)/reports/$(SPARE_STAGE)_map.txt \
		--before $(TILE_SPARES)/reports/$(SPARE_STAGE)_timing_start.txt \
		--after $(TILE_SPARES)/reports/$(SPARE_STAGE)_timing_spares.txt \
		--out $(TILE_SPARES)/reports/$(SPARE_STAGE).txt

$(TILE_SPARES)/$(SPARE_STAGE).def $(TILE_SPARES)/$(SPARE_STAGE).v $(TILE_SPARES)/$(SPARE_STAGE).spef \
$(TILE_SPARES)/reports/$(SPARE_STAGE).txt $(TILE_SPARES)/reports/spare_map.tsv: $(TILE_SPARES)/$(SPARE_STAGE).odb ;

# ============================================================================
# GDS and views
# ============================================================================

$(TILE_SPARES)/$(SPARE_STAGE).gds: flow/common/stream.py $(TILE_SPARES)/$(SPARE_STAGE).def
	@echo "dtc_tile_spares: gds"
	@klayout -zz -r flow/common/stream.py -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(TILE_LEFS)" -rd gds_files="$(TILE_GDS)" \
		-rd def_file=$(TILE_SPARES)/$(SPARE_STAGE).def -rd out=$@ > $(TILE_SPARES)/logs/gds.log 2>&1 \
		|| { tail -20 $(TILE_SPARES)/logs/gds.log; exit 1; }
	@tail -1 $(TILE_SPARES)/logs/gds.log

# The tile's own view script, pointed at the spare tile
$(TILE_SPARES)/stamps/views: flow/dtc_tile/views.tcl $(TILE_SPARES)/$(SPARE_STAGE).odb $(TILE_SDC) $(TILE_COMMON) FORCE
	$(call stamp,$(TILE_FINAL_SETTINGS) $(SPARE_STAGE) $(LAYOUT_VERSION))

$(TILE_SPARES)/dtc_tile.lef: $(TILE_SPARES)/stamps/views
	@echo "dtc_tile_spares: views"
	@for corner in SS TT FF; do \
		$(TILE_FINAL_SETTINGS) BUILD_DIR=$(abspath $(TILE_SPARES)) THREADS=4 CORNER=$$corner STAGE=$(SPARE_STAGE) \
			$(call layout,flow/dtc_tile/views.tcl,$(TILE_SPARES)/logs/views_$$corner.log) \
			|| { tail -20 $(TILE_SPARES)/logs/views_$$corner.log; exit 1; }; \
	done

$(TILE_SPARES)/dtc_tile_SS.lib $(TILE_SPARES)/dtc_tile_TT.lib $(TILE_SPARES)/dtc_tile_FF.lib: $(TILE_SPARES)/dtc_tile.lef ;

$(TILE_SPARES)/stamps/$(SPARE_STAGE) $(TILE_SPARES)/$(SPARE_STAGE).odb $(TILE_SPARES)/stamps/views \
$(TILE_SPARES)/dtc_tile.lef: private override THREADS := 4

# ============================================================================
# Picture
# ============================================================================

SPARE_PICTURE_RUN ?= commit $(shell git rev-parse --short HEAD)

# $(call spare_picture,LEFS,DEF,TITLE,OUT)
define spare_picture
	@mkdir -p $(dir $(4))logs
	@QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/spare_picture.py -rd lefs="$(1)" -rd def_file=$(2) \
		-rd title="$(3)|$(SPARE_PICTURE_RUN)" -rd height=1000 -rd out=$(4:.png=_full.png) \
		> $(dir $(4))logs/picture.log 2>&1 || { tail -20 $(dir $(4))logs/picture.log; exit 1; }
	@convert $(4:.png=_full.png) -strip -colors 32 PNG8:$(4)
	@tail -1 $(dir $(4))logs/picture.log
endef

$(TILE_SPARES)/dtc_tile_spares.png: scripts/spare_picture.py $(TILE_SPARES)/$(SPARE_STAGE).def
	$(call spare_picture,$(TILE_LEFS),$(TILE_SPARES)/$(SPARE_STAGE).def,dtc_tile with spare cells,$@)

# ============================================================================
# Planted fault of the net comparison
# ============================================================================

# $(call spare_nets_fault,FOLDER,START,NET): one start net's first wire
# point moved by a track in a copy of the spare layout's DEF. The
# comparison must fail on it and name that net alone.
define spare_nets_fault
	@rm -rf $(1)/planted && mkdir -p $(1)/planted
	@cp $(1)/$(SPARE_STAGE).def $(1)/planted/$(SPARE_STAGE).def
	@python3 tests/faults/plant.py wire-move $(1)/planted/$(SPARE_STAGE).def --instance '$(3)' --dx 0.036
	@if python3 flow/common/def_nets.py compare --start $(2).def --final $(1)/planted/$(SPARE_STAGE).def \
		> $(1)/planted/compare.log 2>&1; then \
		cat $(1)/planted/compare.log; echo "spare nets fault: not caught"; exit 1; fi
	@grep -E '^(Start nets with other text|Changed)' $(1)/planted/compare.log
	@grep -qE '^Start nets with other text +1$$' $(1)/planted/compare.log \
		&& grep -qxF 'Changed: $(3)' $(1)/planted/compare.log \
		|| { echo "spare nets fault: not named alone"; exit 1; }
	@echo "spare nets fault: caught"
endef

TILE_SPARES_FAULT_NET := _00001_

.PHONY: tile-spares-fault
tile-spares-fault: $(TILE_SPARES)/$(SPARE_STAGE).def
	$(call spare_nets_fault,$(TILE_SPARES),$(TILE_SPARES_START),$(TILE_SPARES_FAULT_NET))

# ============================================================================
# Targets
# ============================================================================

.PHONY: tile-spares tile-spares-picture spare-maps
tile-spares: $(TILE_SPARES)/$(SPARE_STAGE).gds $(TILE_SPARES)/dtc_tile.lef
tile-spares-picture: $(TILE_SPARES)/dtc_tile_spares.png
spare-maps: $(TILE_SPARES)/reports/spare_map.tsv
