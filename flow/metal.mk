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

# The function checks of release 1.4's sources, beside the earlier ones in CI
METAL_SIGNOFF_CONFIG = signoff/clampa_metal.toml

ci-metal-function: $(METAL_DESIGN)
	signoff run $(METAL_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_OUT)/metal_function

# Synthesis of the patched RTL by the frozen design's script, the reference
# of the equivalence runs
metal-synth: $(METAL_DESIGN)
	$(MAKE) --no-print-directory synth ECO_SUBMAKE=1 BUILD_DIR=$(METAL_DIR) RTL_FILES="$(METAL_RTL_FILES)"

# Unit bench of the error counts on the patched sample FIFO and register
# bank, whose FIFO read side is held so that words are lost. The RTL folder
# can be another copy, such as one without a part of the change.
ERROR_COUNT_RTL   ?= $(METAL_SRC)/rtl
ERROR_COUNT_DIR   ?= $(METAL_DIR)/unit/error_count
ERROR_COUNT_FILES  = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                     $(addprefix $(ERROR_COUNT_RTL)/,clock_gate.sv synchronizer.sv sample_fifo.sv register_bank.sv) \
                     tests/unit/error_count/error_count_tb.sv

unit-error-count: $(METAL_DESIGN)
	@mkdir -p $(ERROR_COUNT_DIR)
	printf '%s\n' $(ERROR_COUNT_FILES) > $(ERROR_COUNT_DIR)/files.f
	$(SIM_RUN) --log $(ERROR_COUNT_DIR)/run.log --files $(ERROR_COUNT_DIR)/files.f --top error_count_tb \
	  --define FUNCTIONAL --zero-delay
	@grep -E '^error_count:|^ERROR_COUNT' $(ERROR_COUNT_DIR)/run.log
	@grep -q '^ERROR_COUNT PASS' $(ERROR_COUNT_DIR)/run.log

# The errors and spi runs of the patched bench in the four-state simulator,
# whose logs also hold the RTL's assertions
METAL_BENCH_ARGS = --rtl $(METAL_RTL_FILES) --models $(CELL_MODELS) --defines $(CELL_DEFINES) \
                   --bench $(addprefix $(METAL_SRC)/,$(BENCH_FILES)) --bench-library $(METAL_SRC)/$(BENCH_LIBRARY) \
                   --bench-top $(BENCH_TOP) --simulator "$(SIM_RUN)" --work $(METAL_DIR)/bench_runs

metal-bench-parity: $(METAL_DESIGN)
	python3 scripts/bench_run.py $(METAL_BENCH_ARGS) --test errors
	python3 scripts/bench_run.py $(METAL_BENCH_ARGS) --test spi

.PHONY: ci-metal-function metal-sources metal-synth unit-error-count metal-bench-parity

endif
