# ============================================================================
# rules.mk: metal revision 02 of the top by spare cells
# ============================================================================

METAL         := $(BUILD)/dtc_top_metal
METAL_COPY    := $(BUILD)/metal
METAL_DESIGN  := designs/dtc_top_metal.json
METAL_CONFIG  := signoff/dtc_top_metal.toml
METAL_PATCHES := $(ECO_PATCHES) eco/metal_rtl.patch eco/metal_tb.patch
METAL_RTL     := $(patsubst rtl/%,$(METAL_COPY)/rtl/%,$(TOP_RTL))

# The start: the spare top, and the tile views that it was routed with.
# Both can point at another build folder on the command line, so that the
# stage runs without a rebuild of the levels below it.
METAL_START ?= $(BUILD)/dtc_top_spares/7_1_spares
METAL_TILE  ?= $(BUILD)/dtc_tile_spares
METAL_STAGE := 7_2_metal_02

# ============================================================================
# Patched copy of the RTL and the testbench
# ============================================================================

# Release 1.2's patches first, then the revision's own, each of which must
# apply cleanly.
$(METAL_COPY)/stamps/copy: $(ECO_SOURCES) $(METAL_PATCHES) FORCE
	$(call stamp,$(METAL_PATCHES))

$(METAL_COPY)/manifest.txt: $(METAL_COPY)/stamps/copy
	@rm -rf $(METAL_COPY)/rtl $(METAL_COPY)/tb
	@mkdir -p $(METAL_COPY)
	@cp -r rtl tb $(METAL_COPY)/
	@for patch in $(METAL_PATCHES); do \
		patch -p1 --forward --no-backup-if-mismatch --reject-file=- -d $(METAL_COPY) < $$patch \
			|| { echo "metal: $$patch does not apply"; exit 1; }; \
	done
	@cd $(METAL_COPY) && sha256sum rtl/* tb/* > manifest.txt.new && mv manifest.txt.new manifest.txt
	@echo "metal: copy patched with $(METAL_PATCHES)"

$(METAL_RTL): $(METAL_COPY)/manifest.txt ;

.PHONY: metal-copy
metal-copy: $(METAL_COPY)/manifest.txt

# ============================================================================
# Synthesis of the copy
# ============================================================================

# For the proofs of the revision's netlist only
$(METAL)/stamps/1_synth: tools/synth.tcl $(METAL_COPY)/manifest.txt $(TOP_SDC) $(METAL_TILE)/dtc_tile_SS.lib FORCE
	$(call stamp,$(TOP_VT))

$(METAL)/1_synth.v: $(METAL)/stamps/1_synth
	@mkdir -p $(METAL)/logs $(METAL)/reports
	$(call synthesize,dtc_top,$(METAL),$(TOP_SDC),$(METAL_RTL),-vt "$(TOP_VT)" -blackbox dtc_tile \
		-macro_lib $(TOP_SRAM_LIB) -macro_lib $(METAL_TILE)/dtc_tile_SS.lib) \
		|| { tail -20 $(METAL)/logs/1_synth.log; exit 1; }
	@cat $(METAL)/reports/synth_counts.txt

$(METAL)/%: private THREADS := 6

# ============================================================================
# Settings
# ============================================================================

# The spare top holds the SLVT clock gates of release 1.2.
METAL_VT   := $(TOP_VT) SL
METAL_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,$(METAL_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(abspath $(METAL_TILE))/dtc_tile.lef $(TOP_SRAM_LEF)

METAL_SETUP = \
	LEVEL=dtc_top \
	BUILD_DIR=$(CURDIR)/$(METAL) \
	SDC_FILE=$(CURDIR)/$(TOP_SDC) \
	THREADS=$(TOP_THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_COMMON=$(FLOW_COMMON) \
	TOP_FLOW=$(CURDIR)/flow/dtc_top \
	TIMING_CORNERS="SS FF" \
	VT_LIST="$(METAL_VT)" \
	MACRO_LIBS="$(abspath $(METAL_TILE))/dtc_tile_@CORNER@.lib $(TOP_SRAM_LIB)" \
	MACRO_LEFS="$(abspath $(METAL_TILE))/dtc_tile.lef $(TOP_SRAM_LEF)" \
	ROUTE_LEFS="$(METAL_LEFS)" \
	FREE_PORTS="scan_en test_mode" \
	MIN_ROUTING_LAYER=M2 \
	MAX_ROUTING_LAYER=M7 \
	EXTRACTOR="$(EXTRACTOR)" \
	LAYOUT_HOOK=$(LAYOUT_HOOK) \
	METAL_STAGE=$(METAL_STAGE)

# The change: ID[7:0] from 0x01 to 0x02 while the data phase reads word 0.
# The decode of that word is searched for up to DECODE_DEPTH cells behind
# the word register, and every spare within SPARE_RADIUS um of a bit's read
# mux is tried.
METAL_CHANGE = \
	ID_BEFORE=0x44544301 \
	ID_AFTER=0x44544302 \
	READ_PORT=ahb_hrdata \
	WORD_REGISTER=u_ahb_regs.data_word \
	WORD_VALUE=0 \
	DECODE_DEPTH=8 \
	SPARE_PATTERN='spare_*' \
	SPARE_RADIUS=40 \
	NETS_MAX=20 \
	NET_NAME=metal_02_%s_%d

METAL_SETTINGS = $(METAL_SETUP) $(METAL_CHANGE)
METAL_SCRIPTS  = flow/dtc_top_metal/revision.tcl flow/dtc_top_metal/held_route.tcl flow/dtc_top_metal/splice_nets.py \
	flow/dtc_top_metal/finish.tcl flow/dtc_top_metal/figures.tcl flow/dtc_top_metal/check_metal.py \
	flow/dtc_top/corners.tcl flow/dtc_top/query.tcl flow/common/eco.tcl flow/common/wires.tcl flow/common/extract.tcl

# ============================================================================
# Revision 02
# ============================================================================

# Four sessions: the reconnection on the spare top's database, the routing
# of the touched nets with all others held, the database of the spliced
# DEF, and its timing. The check then holds every cell, supply and port to
# the start and counts the nets whose pins or wires changed.
METAL_OUT     = $(METAL)/$(METAL_STAGE)
METAL_REPORTS = $(METAL)/reports/$(METAL_STAGE)

$(METAL)/stamps/$(METAL_STAGE): $(METAL_SCRIPTS) $(METAL_START).odb $(METAL_START).def $(METAL_START).spef \
		$(TOP_SDC) $(LAYOUT_HOOK) FORCE
	$(call stamp,$(METAL_SETTINGS) $(LAYOUT_VERSION))

$(METAL_OUT).odb: $(METAL)/stamps/$(METAL_STAGE)
	@mkdir -p $(METAL)/logs $(METAL)/reports
	@rm -f $(METAL_OUT).* $(METAL_REPORTS)_*
	@echo "dtc_top_metal: $(METAL_STAGE) from $(METAL_START)"
	@start=$$(date +%s); \
	$(METAL_SETTINGS) INPUT_DB=$(abspath $(METAL_START)).odb START_SPEF=$(abspath $(METAL_START)).spef \
		$(call layout,flow/dtc_top_metal/revision.tcl,$(METAL)/logs/$(METAL_STAGE)_revision.log) \
		|| { tail -20 $(METAL)/logs/$(METAL_STAGE)_revision.log; exit 1; }; \
	$(METAL_SETTINGS) ROUTE_DEF=$(CURDIR)/$(METAL_OUT).patched.def ROUTE_NETS=$(CURDIR)/$(METAL_REPORTS)_nets.txt \
		ROUTE_OUTPUT=$(CURDIR)/$(METAL_OUT).routed.def ROUTE_MARKERS=$(CURDIR)/$(METAL_REPORTS)_drc.rpt \
		$(call layout,flow/dtc_top_metal/held_route.tcl,$(METAL)/logs/$(METAL_STAGE)_route.log) \
		|| { tail -20 $(METAL)/logs/$(METAL_STAGE)_route.log; exit 1; }; \
	python3 flow/dtc_top_metal/splice_nets.py --patched $(METAL_OUT).patched.def --routed $(METAL_OUT).routed.def \
		--nets $(METAL_REPORTS)_nets.txt --out $(METAL_OUT).def; \
	$(METAL_SETTINGS) FINAL_DEF=$(CURDIR)/$(METAL_OUT).def OUTPUT_DB=$(CURDIR)/$@ OUTPUT_NETLIST=$(CURDIR)/$(METAL_OUT).v \
		$(call layout,flow/dtc_top_metal/finish.tcl,$(METAL)/logs/$(METAL_STAGE)_finish.log) \
		|| { tail -20 $(METAL)/logs/$(METAL_STAGE)_finish.log; exit 1; }; \
	$(METAL_SETTINGS) INPUT_DB=$(CURDIR)/$@ \
		$(call layout,flow/dtc_top_metal/figures.tcl,$(METAL)/logs/$(METAL_STAGE)_figures.log) \
		|| { tail -20 $(METAL)/logs/$(METAL_STAGE)_figures.log; exit 1; }; \
	python3 flow/dtc_top_metal/check_metal.py --start $(METAL_START).def --final $(METAL_OUT).def \
		--nets $(METAL_REPORTS)_nets.txt --nets-max 20 --report $(METAL_REPORTS)_check.txt; \
	echo "dtc_top_metal: $(METAL_STAGE) in $$(( $$(date +%s) - start )) s" | tee $(METAL_REPORTS)_time.txt

$(METAL_OUT).def $(METAL_OUT).v $(METAL_OUT).spef: $(METAL_OUT).odb ;

# ============================================================================
# GDS
# ============================================================================

# The spare tile's layout stands in each tile instance.
METAL_TILE_GDS ?= $(METAL_TILE)/7_1_spares.gds
METAL_KIT_GDS   = $(foreach vt,$(METAL_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(METAL)/stamps/6_gds: flow/dtc_top/stream.py $(METAL_OUT).def $(METAL_TILE_GDS) FORCE
	$(call stamp,$(METAL_LEFS) $(METAL_KIT_GDS) $(TOP_BOXES))

$(METAL)/6_final.gds: $(METAL)/stamps/6_gds
	@echo "dtc_top_metal: gds"
	@klayout -zz -r flow/dtc_top/stream.py -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(METAL_LEFS)" -rd gds_files="$(METAL_KIT_GDS)" -rd block_gds="$(METAL_TILE_GDS)" \
		-rd boxes="$(TOP_BOXES)" -rd def_file=$(METAL_OUT).def -rd out=$@ > $(METAL)/logs/6_gds.log 2>&1 \
		|| { tail -20 $(METAL)/logs/6_gds.log; exit 1; }
	@tail -1 $(METAL)/logs/6_gds.log

# ============================================================================
# Checks of the revision
# ============================================================================

# The stage's own check on the built layout, and on three planted copies
# of its DEF: a spare moved by one site, a spare given another size, and
# a wire moved on a net that the stage did not route. The clean layout
# must pass, and each planted copy must fail with its own message.
METAL_PLANTED  := $(METAL)/planted
METAL_CHECK    = python3 flow/dtc_top_metal/check_metal.py --start $(METAL_START).def --nets $(METAL_REPORTS)_nets.txt --nets-max 20
METAL_HELD_NET := clk_fab

.PHONY: metal-check metal-planted-check
metal-check:
	@$(call need,$(METAL_START).def $(METAL_OUT).def $(METAL_REPORTS)_nets.txt)
	$(METAL_CHECK) --final $(METAL_OUT).def --report $(METAL_REPORTS)_check.txt

metal-planted-check:
	@$(call need,$(METAL_START).def $(METAL_OUT).def $(METAL_REPORTS)_nets.txt $(METAL_REPORTS)_plan.txt)
	@rm -rf $(METAL_PLANTED) && mkdir -p $(METAL_PLANTED)
	@spare=$$(awk '$$1 ~ /^[0-9]+$$/ && $$2 ~ /^spare_/ { print $$2; exit }' $(METAL_REPORTS)_plan.txt); \
	test -n "$$spare" || { echo "metal-planted-check: the plan report lists no spare"; exit 1; }; \
	failed=0; \
	for case in none "moved:tile-move --instance $$spare --dx 0.054:cells moved" \
			"resized:cell-resize --instance $$spare --master AND2x4_ASAP7_75t_R:cells resized" \
			"unlisted:wire-move --instance $(METAL_HELD_NET) --dx 0.036:nets changed that the stage did not route"; do \
		name=$${case%%:*}; folder=$(METAL_PLANTED)/$$name; mkdir -p $$folder; \
		cp $(METAL_OUT).def $$folder/layout.def; \
		if [ "$$name" != none ]; then \
			plant=$${case#*:}; python3 tests/faults/plant.py $${plant%%:*} $$folder/layout.def; \
		fi; \
		status=0; \
		$(METAL_CHECK) --final $$folder/layout.def --report $$folder/check.txt > $$folder/check.log 2>&1 || status=$$?; \
		tail -1 $$folder/check.log; \
		if [ "$$name" = none ]; then \
			if [ $$status -eq 0 ]; then echo "metal-planted-check: $$name passes"; \
			else echo "metal-planted-check: $$name fails, exit $$status"; failed=$$((failed + 1)); fi; \
		elif [ $$status -ne 0 ] && grep -q "$${case##*:}" $$folder/check.log; then \
			echo "metal-planted-check: $$name caught, exit $$status"; \
		else \
			echo "metal-planted-check: $$name not caught, exit $$status"; failed=$$((failed + 1)); \
		fi; \
	done; \
	test $$failed -eq 0

# ============================================================================
# Targets
# ============================================================================

.PHONY: metal-synth metal-stage metal-gds metal-final metal-bench-check metal-ci
metal-synth: $(METAL)/1_synth.v
metal-stage: $(METAL_OUT).odb
metal-gds:   $(METAL)/6_final.gds
metal-final: metal-copy metal-synth metal-stage metal-gds

# The patched copy's bench with release 1.2's define
metal-bench-check: metal-copy
	$(SIGNOFF) run $(METAL_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_metal_bench -j 4

# The stage on the spare top, its planted cases, and its proofs with the
# frozen start
metal-ci: metal-stage metal-synth
	@$(MAKE) --no-print-directory metal-planted-check
	$(SIGNOFF) run $(METAL_CONFIG) --only frozen,equiv,rtl --out $(BUILD)/signoff/ci_metal_proof -j 4

# ============================================================================
# Own checks
# ============================================================================

# The own checks on revision 02, on the spare tile as the spare top has it,
# in a folder of their own
.PHONY: own-checks-metal
own-checks-metal:
	@$(MAKE) --no-print-directory own-checks CHECKS=$(BUILD)/checks_metal CHECK_TOP=$(METAL) CHECK_TOP_STAGE=$(METAL_STAGE) CHECK_TOP_START=$(TOP) \
		CHECK_TILE=$(TILE_SPARES) CHECK_TILE_STAGE=$(SPARE_STAGE) CHECK_TILE_START=$(TILE) \
		CHECK_TILE_RUN=$(BUILD)/signoff/dtc_tile_spares CHECK_DESIGN=$(METAL_DESIGN)

# ============================================================================
# Spare map
# ============================================================================

# The spare map of the hand-off, from revision 02's DEF: the spares that it
# uses are listed with their nets, every other spare with its tie net.
$(METAL)/reports/spare_map.tsv: scripts/spare_map.py scripts/spare_layout.py $(METAL_OUT).def
	python3 scripts/spare_map.py --def $(METAL_OUT).def --lef $(TOP_SPARES_LEFS) --revision \
		--cluster-size $(SPARE_CLUSTER_SIZE) --share $(SPARE_SHARE) --max-distance $(TOP_SPARE_DISTANCE) \
		--near $(TOP_SPARE_NEAR) --near-distance $(TOP_SPARE_DISTANCE) \
		--power VDD --ground VSS --map $@ --report $(METAL)/reports/spare_map.txt

spare-maps: $(METAL)/reports/spare_map.tsv
