# ============================================================================
# tools.mk: tool commands of the flow
# ============================================================================

# ============================================================================
# Programs
# ============================================================================

SYNTH    := gatesyn
LAYOUT   := laypnr
PROVE    := eqcheck
SIMULATE := poppy
OPENROAD := openroad
SIGNOFF  := signoff

TOOL_VERSIONS = $(SYNTH) --version; $(LAYOUT) -version; $(PROVE) --version; $(SIMULATE) --version

# Versions go into the stamps, so that a new tool runs its stages again
SYNTH_VERSION  := $(shell $(SYNTH) --version 2>/dev/null | tr ' ' _)
LAYOUT_VERSION := $(shell $(LAYOUT) -version 2>/dev/null | tr ' ' _)
PROVE_VERSION  := $(shell $(PROVE) --version 2>/dev/null | tr ' ' _)

# ============================================================================
# Synthesis
# ============================================================================

# $(call synthesize,LEVEL,FOLDER,SDC,SOURCES,OPTIONS)
synthesize = $(SYNTH) tools/synth.tcl -level $(1) -out $(2) -sdc $(3) -threads $(THREADS) $(5) -- $(4) \
	> $(2)/logs/1_synth.log 2>&1

# $(call reference,LEVEL,FILE,SOURCES,REMOVED_PORTS,LIBERTY)
reference = $(SYNTH) ref --top $(1) --ignore-assertions $(foreach lib,$(5),--lib $(lib)) \
	$(foreach port,$(4),--remove-port $(port)) --findings $(2).findings -o $(2) $(3)

# ============================================================================
# Layout
# ============================================================================

# $(call layout,SCRIPT,LOG): one stage in a session of its own
layout = $(LAYOUT) -no_splash -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1

# $(call openroad,SCRIPT,LOG): a script on DEF, for checks and pictures
openroad = $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1

# Settings of the layout tool's own, which each top stage sources
LAYOUT_HOOK := $(CURDIR)/tools/layout_hook.tcl

# The same, with the inputs of a gate timed one at a time as sign-off times
# them, for the spread sessions of run 059
SINGLE_INPUTS_HOOK := $(CURDIR)/tools/single_inputs_hook.tcl

# The open timer's session that extracts a routed DEF, as the stages call it
EXTRACTOR = $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit

# ============================================================================
# Equivalence
# ============================================================================

# $(call prove,FOLDER,LEVEL,CLOCKS,CONSTANTS,LIBERTY): the job runs in the
# real folder with its inputs one folder below, and passes on exit 0 alone.
# With two clocks the pulse guard is off, so crossings stay unchecked here.
define prove
	cd "$$(realpath $(1))" && { \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(call quoted_list,$(5))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call quoted_list,$(3))]"; \
	  $(if $(word 2,$(3)),echo "control_rule: off";) \
	  echo "constants: {$(4)}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(PROVE_BUDGET_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > job.yaml && $(PROVE) --config job.yaml
endef

PROVE_BUDGET_S ?= 1800

# ============================================================================
# Sign-off
# ============================================================================

# $(call early,CONFIG,LAYOUT)
early = $(SIGNOFF) run $(1) --early $(2)

# ============================================================================
# Netlist simulation and timing
# ============================================================================

SIMULATE_THREADS ?= 4
STA              := sta

# $(call simulate,TOPS,FILES,LOG,SEED,INCLUDE_DIRS,DEFINES,PLUSARGS): four
# states from X with the kit's cell models, without specify blocks. The run
# exits 1 on $error or a failed assertion.
simulate = $(SIMULATE) sim -nospecify --threads $(SIMULATE_THREADS) $(foreach top,$(1),--top $(top)) --seed $(4) \
	$(foreach dir,$(5),+incdir+$(dir)) $(foreach name,$(6),+define+$(name)) $(7) $(2) > $(3) 2>&1

# $(call timer,SCRIPT,LOG): a timing script in the open timer
timer = $(STA) -no_splash -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1
