# ============================================================================
# metal.mk : release 1.4 metal-only change on the release 1.3 layout
# ============================================================================

ifndef ECO_SUBMAKE

METAL_DIR        = build/$(DESIGN_NAME)_metal
METAL_SRC        = $(METAL_DIR)/src
METAL_PATCHES    = $(sort $(wildcard metal/*.patch))
METAL_DESIGN     = $(METAL_SRC)/design.json
METAL_RTL_FILES  = $(addprefix $(METAL_SRC)/,$(RTL_FILES))
METAL_SYNTH      = $(METAL_DIR)/results/1_synth.v
METAL_START      = $(SPARE_DIR)/results

# Release 1.3's sources with the parity count fix and REVISION
$(METAL_DESIGN): $(ECO_PATCHES) $(SPARE_PATCHES) $(METAL_PATCHES) design.json $(RTL_FILES) scripts/eco_sources.py
	python3 scripts/eco_sources.py --patches $(ECO_PATCHES) $(SPARE_PATCHES) $(METAL_PATCHES) --out $(METAL_SRC)

metal-sources: $(METAL_DESIGN)

# Synthesis of the patched RTL by the frozen design's script, the reference
# of the equivalence runs
metal-synth: $(METAL_DESIGN)
	$(MAKE) --no-print-directory synth ECO_SUBMAKE=1 BUILD_DIR=$(METAL_DIR) RTL_FILES="$(METAL_RTL_FILES)"

.PHONY: metal-sources metal-synth

endif
