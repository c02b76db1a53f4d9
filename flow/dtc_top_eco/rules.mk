# ============================================================================
# rules.mk: SRAM clock gates as an ECO on the routed top
# ============================================================================

ECO          := $(BUILD)/dtc_top_eco
ECO_COPY     := $(BUILD)/eco
ECO_DESIGN   := designs/dtc_top_eco.json
ECO_CONFIG   := signoff/dtc_top_eco.toml
ECO_PATCHES  := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_SOURCES  := $(TOP_RTL) $(wildcard tb/*.sv)
ECO_RTL      := $(patsubst rtl/%,$(ECO_COPY)/rtl/%,$(TOP_RTL))

# Flavours of the ECO's cells: the top's, and SLVT for the gates that no
# other flavour brings near their buffer's arrival
ECO_VT       := $(TOP_VT) SL

# The start: release 1.1's routed top, as its own flow rebuilds it
ECO_START    := $(TOP)/$(TOP_LAST_STAGE)
ECO_STAGE    := 6_1_sram_gates

# ============================================================================
# Patched copy of the RTL and the testbench
# ============================================================================

# rtl/ and tb/ stay as release 1.1 has them. The patches apply to a copy,
# and a patch that does not apply cleanly fails the copy.
$(ECO_COPY)/stamps/copy: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	$(call stamp,$(ECO_PATCHES))

$(ECO_COPY)/manifest.txt: $(ECO_COPY)/stamps/copy
	@rm -rf $(ECO_COPY)/rtl $(ECO_COPY)/tb
	@mkdir -p $(ECO_COPY)
	@cp -r rtl tb $(ECO_COPY)/
	@for patch in $(ECO_PATCHES); do \
		patch -p1 --forward --no-backup-if-mismatch --reject-file=- -d $(ECO_COPY) < $$patch \
			|| { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO_COPY) && sha256sum rtl/* tb/* > manifest.txt.new && mv manifest.txt.new manifest.txt
	@echo "eco: copy patched with $(ECO_PATCHES)"

$(ECO_RTL): $(ECO_COPY)/manifest.txt ;

.PHONY: eco-copy
eco-copy: $(ECO_COPY)/manifest.txt

# ============================================================================
# Synthesis of the copy
# ============================================================================

# For the proofs of the ECO's netlist: the patched RTL as synthesis maps it
$(ECO)/stamps/1_synth: tools/synth.tcl $(ECO_COPY)/manifest.txt $(TOP_SDC) $(TOP_TILE)/dtc_tile_SS.lib FORCE
	$(call stamp,$(TOP_VT))

$(ECO)/1_synth.v: $(ECO)/stamps/1_synth
	@mkdir -p $(ECO)/logs $(ECO)/reports
	$(call synthesize,dtc_top,$(ECO),$(TOP_SDC),$(ECO_RTL),-vt "$(TOP_VT)" -blackbox dtc_tile \
		-macro_lib $(TOP_SRAM_LIB) -macro_lib $(TOP_TILE)/dtc_tile_SS.lib) \
		|| { tail -20 $(ECO)/logs/1_synth.log; exit 1; }
	@cat $(ECO)/reports/synth_counts.txt

$(ECO)/%: private THREADS := 6

# ============================================================================
# Gates
# ============================================================================

# Each gate replaces its macro's clock buffer sram_clock_N. The cells are
# tried on placement estimates, and the one nearest the buffer's arrival at
# both corners is kept.
ECO_GATES = \
	BUILD_DIR=$(CURDIR)/$(ECO) \
	TOP_FLOW=$(CURDIR)/flow/dtc_top \
	ECO_STAGE=$(ECO_STAGE) \
	VT_LIST="$(ECO_VT)" \
	FILL_CELLS="$(foreach vt,$(ECO_VT),$(foreach cell,$(TOP_FILL),$(cell)_ASAP7_75t_$(vt)))" \
	GATE_CELL=ICGx2_ASAP7_75t_L \
	GATE_CELLS="$(foreach size,1 2 3 4 5 2p67DC 4DC 5p33DC 6p67DC 8DC,$(foreach vt,$(ECO_VT),ICGx$(size)_ASAP7_75t_$(vt)))" \
	GATE_PLAIN_MISS=2.5

ECO_SETTINGS = $(TOP_ECO_SETTINGS) $(ECO_GATES)

$(ECO)/stamps/$(ECO_STAGE): flow/dtc_top_eco/gates.tcl $(ECO_START).odb $(TOP_SDC) $(TOP_COMMON) \
		flow/dtc_top/corners.tcl flow/common/eco.tcl FORCE
	$(call stamp,$(ECO_SETTINGS) $(LAYOUT_VERSION))

$(ECO)/$(ECO_STAGE).odb: $(ECO)/stamps/$(ECO_STAGE)
	@mkdir -p $(ECO)/logs $(ECO)/reports
	@echo "dtc_top_eco: $(ECO_STAGE)"
	@$(ECO_SETTINGS) INPUT_DB=$(CURDIR)/$(ECO_START).odb OUTPUT_DB=$(CURDIR)/$@ \
		$(call layout,flow/dtc_top_eco/gates.tcl,$(ECO)/logs/$(ECO_STAGE).log) \
		|| { tail -20 $(ECO)/logs/$(ECO_STAGE).log; exit 1; }

$(ECO)/$(ECO_STAGE).def $(ECO)/$(ECO_STAGE).v $(ECO)/$(ECO_STAGE).spef: $(ECO)/$(ECO_STAGE).odb ;

# ============================================================================
# GDS
# ============================================================================

ECO_LEFS    = $(TOP_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
ECO_KIT_GDS = $(foreach vt,$(ECO_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(ECO)/stamps/6_gds: flow/dtc_top/stream.py $(ECO)/$(ECO_STAGE).def $(TOP_TILE_GDS) FORCE
	$(call stamp,$(ECO_LEFS) $(ECO_KIT_GDS) $(TOP_BOXES))

$(ECO)/6_final.gds: $(ECO)/stamps/6_gds
	@echo "dtc_top_eco: gds"
	@klayout -zz -r flow/dtc_top/stream.py -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(ECO_LEFS)" -rd gds_files="$(ECO_KIT_GDS)" -rd block_gds="$(TOP_TILE_GDS)" \
		-rd boxes="$(TOP_BOXES)" -rd def_file=$(ECO)/$(ECO_STAGE).def -rd out=$@ > $(ECO)/logs/6_gds.log 2>&1 \
		|| { tail -20 $(ECO)/logs/6_gds.log; exit 1; }
	@tail -1 $(ECO)/logs/6_gds.log

# ============================================================================
# Floorplan targets and picture
# ============================================================================

# The floorplan targets on the ECO's layout, as on the routed top
$(ECO)/stamps/check_final: scripts/check_top_floorplan.tcl $(ECO)/$(ECO_STAGE).def $(TOP_BUMPS) $(TOP_FEEDS) FORCE
	$(call stamp,$(TOP_SETTINGS) $(ECO_VT))

$(ECO)/reports/check_final.txt: $(ECO)/stamps/check_final
	$(TOP_SETTINGS) VT_LIST="$(ECO_VT)" INPUT_DEF=$(CURDIR)/$(ECO)/$(ECO_STAGE).def SIGNOFF_CONFIG=$(CURDIR)/$(TOP_FEEDS) \
		REPORT=$(CURDIR)/$@ $(call openroad,scripts/check_top_floorplan.tcl,$(ECO)/logs/check_final.log) \
		|| { tail -30 $(ECO)/logs/check_final.log; exit 1; }
	@cat $@

# ============================================================================
# Targets
# ============================================================================

.PHONY: eco-synth eco-gates eco-gds eco-final own-checks-eco
eco-synth: $(ECO)/1_synth.v
eco-gates: $(ECO)/$(ECO_STAGE).odb
eco-gds:   $(ECO)/6_final.gds
eco-final: eco-copy eco-synth eco-gds $(ECO)/reports/check_final.txt

# The own checks on the ECO's layout, with the tile's and the ECO's
# sign-off runs. The chains were stitched in release 1.1's placement.
own-checks-eco:
	@$(MAKE) --no-print-directory own-checks CHECK_TOP=$(ECO) CHECK_TOP_STAGE=$(ECO_STAGE) CHECK_TOP_START=$(TOP)

# ============================================================================
# SRAM clocks, release 1.1 against the ECO
# ============================================================================

# Each macro's clock arrival and input slack at SS and FF, one corner a
# session, on each layout's own extraction
ECO_CLOCKS  := $(ECO)/sram_clocks
ECO_LAYOUTS := release_1.1=$(ECO_START) eco=$(ECO)/$(ECO_STAGE)

# $(call sram_clocks,NAME,LAYOUT,CORNER)
sram_clocks = $(CHECK_LAYOUT) CORNER=$(3) DEF=$(2).def SPEF=$(2).spef MACRO_LEFS="$(CHECK_TOP_LEFS)" \
	LIBERTY="$(call check_liberty,$(3)) $(CHECK_TILE)/dtc_tile_$(3).lib" SDC=$(TOP_SDC) \
	OUTPUT=$(ECO_CLOCKS)/$(1)_$(3).tsv $(call openroad,scripts/sram_clocks.tcl,$(ECO_CLOCKS)/$(1)_$(3).log) \
	|| { tail -20 $(ECO_CLOCKS)/$(1)_$(3).log; exit 1; }

.PHONY: eco-clock-table
eco-clock-table: $(ECO_START).def $(ECO_START).spef $(ECO)/$(ECO_STAGE).def $(ECO)/$(ECO_STAGE).spef
	@$(MAKE) --no-print-directory $(CHECK_SEQ_LIBS)
	@rm -rf $(ECO_CLOCKS) && mkdir -p $(ECO_CLOCKS)
	@$(foreach layout,$(ECO_LAYOUTS),$(foreach corner,SS FF,\
		$(call sram_clocks,$(firstword $(subst =, ,$(layout))),$(lastword $(subst =, ,$(layout))),$(corner));))
	python3 scripts/sram_clock_table.py --folder $(ECO_CLOCKS) --before release_1.1 --after eco \
		--limit-ps 5 --out $(ECO_CLOCKS)/table.rst
	@cat $(ECO_CLOCKS)/table.rst

# ============================================================================
# DRC windows of the change
# ============================================================================

# The windows that hold a gate or a wire of a rerouted net, and how many of
# them the drc runs of the ECO's layout in ECO_DRC_RUNS have drawn
ECO_DRC_RUNS     ?= $(wildcard $(BUILD)/signoff/dtc_top_eco $(BUILD)/signoff/eco_drc_seed_*)
ECO_WANTED       := $(ECO)/reports/drc_windows_wanted.txt
ECO_WANTED_NEVER := $(ECO)/reports/drc_windows_never_drawn.txt

# The router also moved wires of two nets that the stage did not tear up
# (_13438_ beside the u_sram_5 gate, net8228 on M5 and M6 about 24 um north
# of the u_sram_1 gate), and the gates report lists only the nets torn up.
# They are named so that any other net missing from the report still fails.
ECO_UNLISTED_NETS := _13438_ net8228

.PHONY: eco-drc-windows
eco-drc-windows: $(ECO_START).def $(ECO)/$(ECO_STAGE).def
	python3 scripts/eco_windows.py --start $(ECO_START).def --eco $(ECO)/$(ECO_STAGE).def \
		--gates $(ECO)/reports/$(ECO_STAGE)_gates.txt --table $(ECO)/reports/$(ECO_STAGE)_table.txt \
		--lef $(ECO_LEFS) --fill $(TOP_FILL) --unlisted $(ECO_UNLISTED_NETS) --out $(ECO_WANTED)
	@test -n "$(ECO_DRC_RUNS)" || { echo "eco-drc-windows: no drc run of the ECO's layout in ECO_DRC_RUNS"; exit 1; }
	python3 scripts/drc_windows.py --def $(ECO)/$(ECO_STAGE).def --wanted $(ECO_WANTED) \
		--wanted-missing $(ECO_WANTED_NEVER) --missing $(ECO)/reports/drc_windows_never_drawn_all.txt $(ECO_DRC_RUNS)
	@cat $(ECO_WANTED_NEVER)

# ============================================================================
# Continuous integration
# ============================================================================

# The patched copy's bench with the ECO's define, its planted cases, and the
# ECO stage on the routed top with its proofs and frozen start
.PHONY: eco-bench-check eco-planted-check eco-ci
eco-bench-check: eco-copy
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_eco_bench -j 4
	@$(MAKE) --no-print-directory eco-planted-check

# The BIST run with its test mode stretch, in the simulator, on copies of
# the patched sources: unchanged, with one gate's enable tied high, and with
# the SRAM models not told of test mode. The clean copy must pass. Each
# planted copy must exit with a failing status, print the clock check's
# message and not print BENCH PASS.
ECO_PLANTED       := $(ECO_COPY)/planted
ECO_PLANTED_CASES := none gate-open=rtl/dtc_sram.sv test-mode-untold=tb/fakeram7_2048x39.sv
ECO_PLANTED_ARGS  := +test=bist +test_mode_bist=1
ECO_CLOCK_MESSAGE := rising clock edge with ce_in low in functional mode
ECO_SIM_FILES      = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	print(" ".join(d["files"] + d["bench"]["files"]))' $(ECO_DESIGN))

eco-planted-check: eco-copy
	@$(MAKE) --no-print-directory $(CHECKS)/cells/asap7_cells.v
	@failed=0; \
	for case in $(ECO_PLANTED_CASES); do \
		name=$${case%%=*}; folder=$(ECO_PLANTED)/$$name; log=$$folder/bench.log; \
		rm -rf $$folder && mkdir -p $$folder && cp -r $(ECO_COPY)/rtl $(ECO_COPY)/tb $$folder/; \
		if [ "$$name" != none ]; then python3 tests/faults/plant.py $$name $$folder/$${case#*=}; fi; \
		status=0; \
		$(call simulate,dtc_tb,$(CHECKS)/cells/asap7_cells.v $(subst $(ECO_COPY)/,$$folder/,$(ECO_SIM_FILES)),$$log,\
			1,,DTC_SRAM_CLOCK_CHECK,$(ECO_PLANTED_ARGS)) || status=$$?; \
		grep -E 'FATAL|ce_in low|test mode|^BENCH' $$log || tail -5 $$log; \
		if [ "$$name" = none ]; then \
			if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "eco-planted-check: $$name passes, exit $$status"; \
			else echo "eco-planted-check: $$name fails, exit $$status"; failed=$$((failed + 1)); fi; \
		elif [ $$status -ne 0 ] && grep -q '$(ECO_CLOCK_MESSAGE)' $$log && ! grep -q '^BENCH PASS' $$log; then \
			echo "eco-planted-check: $$name caught, exit $$status"; \
		else \
			echo "eco-planted-check: $$name not caught, exit $$status"; failed=$$((failed + 1)); \
		fi; \
	done; \
	test $$failed -eq 0

eco-ci: eco-gates eco-synth
	$(SIGNOFF) run $(ECO_CONFIG) --only frozen,equiv,rtl --out $(BUILD)/signoff/ci_eco_proof -j 4

# ============================================================================
# Picture
# ============================================================================

# The ECO's top by unit, hold buffers by the stage that added them, and the
# six gates ringed
ECO_PICTURE_RUN ?= commit $(shell git rev-parse --short HEAD)
ECO_PICTURE_STAGES = 4_1_cts=$(TOP)/4_1_cts.def 5_1_global_route=$(TOP)/5_1_global_route.def 5_3_route=$(TOP)/5_3_route.def

$(ECO)/dtc_top_eco_cells.png: flow/dtc_top/cell_picture.py $(ECO)/$(ECO_STAGE).def $(TOP)/4_1_cts.def \
		$(TOP)/5_1_global_route.def $(TOP)/5_3_route.def
	@mkdir -p $(ECO)/logs
	@echo "dtc_top_eco: cell picture"
	@QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/dtc_top/cell_picture.py -rd lefs="$(ECO_LEFS)" \
		-rd def_file=$(ECO)/$(ECO_STAGE).def -rd stage=$(ECO_STAGE) -rd stages="$(ECO_PICTURE_STAGES)" \
		-rd title="dtc_top with SRAM clock gates|$(ECO_PICTURE_RUN)" -rd height=1600 -rd out=$@ \
		-rd marks='^u_sram_\d\.u_icg\.u_cell$$' -rd marks_label="SRAM clock gates" \
		-rd caption=$(ECO)/dtc_top_eco_cells.txt > $(ECO)/logs/picture_cells.log 2>&1 \
		|| { tail -20 $(ECO)/logs/picture_cells.log; exit 1; }
	@tail -1 $(ECO)/logs/picture_cells.log

.PHONY: eco-picture
eco-picture: $(ECO)/dtc_top_eco_cells.png
