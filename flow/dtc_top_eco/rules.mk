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
