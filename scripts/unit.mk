# ============================================================================
# unit.mk : unit and chip benches beside the sign-off bench
# ============================================================================

ifndef ECO_SUBMAKE

# ----------------------------------------------------------------------------
# Datapath unit bench
# ----------------------------------------------------------------------------

# The datapath units against the model on every case of the bench, among them
# the cases with a negative filter DC gain, whose files the case script must
# write again unchanged. The units are the same files in both products.
DATAPATH_RTL        ?= $(PART_SRC)/rtl
DATAPATH_DIR        ?= $(PART_DIR)/unit/datapath
DATAPATH_GAIN_CASES  = negative_gain negative_gain_1 negative_gain_2 negative_gain_3
DATAPATH_CASES      ?= full_load partial_load idle errors filter_timing $(DATAPATH_GAIN_CASES)
DATAPATH_UNIT        = python3 scripts/datapath_unit.py --simulator "$(SIM_RUN)"

unit-datapath: $(PART_DESIGN)
	python3 tests/unit/datapath/make_gain_cases.py --out $(DATAPATH_DIR)/cases --compare tests/cases
	$(DATAPATH_UNIT) --rtl-dir $(DATAPATH_RTL) --cases $(DATAPATH_CASES) --work $(DATAPATH_DIR)

# The units with the soft step unsigned again in the decoder and the chip
# timing. The first chip of the negative-gain case is then taken as level 1
# and its frame field reads 0x0201, and every random case differs too.
DATAPATH_BAD_RTL  = $(DATAPATH_DIR)/unsigned_step/rtl
DATAPATH_BAD_FILES = symbol_decoder.sv chip_timing.sv
DATAPATH_BAD_SIGN = s/^\(.*logic\) signed \(\[12:0\] *step_soft,\)$$/\1 \2/
DATAPATH_BAD_LOG  = $(DATAPATH_DIR)/checks/test-datapath.log

test-unit-datapath: CHECKS_DIR = $(DATAPATH_DIR)/checks
test-unit-datapath: $(PART_DESIGN)
	rm -rf $(DATAPATH_BAD_RTL)
	@mkdir -p $(DATAPATH_BAD_RTL)
	cp $(DATAPATH_RTL)/*.sv $(DATAPATH_BAD_RTL)/
	for name in $(DATAPATH_BAD_FILES); do \
	  sed '$(DATAPATH_BAD_SIGN)' $(DATAPATH_RTL)/$$name > $(DATAPATH_BAD_RTL)/$$name; \
	  test "$$(diff $(DATAPATH_RTL)/$$name $(DATAPATH_BAD_RTL)/$$name | grep -c '^>.* \[12:0\] *step_soft,$$')" = 1 && \
	    test "$$(diff $(DATAPATH_RTL)/$$name $(DATAPATH_BAD_RTL)/$$name | grep -c '^[<>]')" = 2 || \
	    { echo "datapath: the copy of $$name does not change exactly its step_soft declaration"; exit 1; }; \
	done
	$(call expect_fail,datapath,$(DATAPATH_UNIT) --rtl-dir $(DATAPATH_BAD_RTL) --cases $(DATAPATH_GAIN_CASES) \
	  --work $(DATAPATH_DIR)/unsigned_step)
	@grep -qF 'datapath: FAIL: negative_gain: frame 0: bus 0 00008e0100000201, model 000008e0100008a8a' \
	  $(DATAPATH_BAD_LOG) || { echo "datapath: the negative-gain frame did not read 0x0201"; exit 1; }
	@for name in $(filter-out negative_gain,$(DATAPATH_GAIN_CASES)); do \
	  grep -q "^datapath: FAIL: $$name: frame " $(DATAPATH_BAD_LOG) || \
	    { echo "datapath: no frame of $$name differs"; exit 1; }; done

# ----------------------------------------------------------------------------
# Resets during BIST
# ----------------------------------------------------------------------------

# Seeded resets while BIST runs, each followed by a BIST_STATUS read and by
# accesses to the slot table, two capture rings and a response buffer, and a
# power-on reset from a random start with A_BIST_EN high, on the sources of
# each product at the clk period of its design description. Every assertion
# of the RTL counts, except those that fire on the unknown state before the
# random start's power-on reset.
BIST_RESET_DESIGNS ?= $(PART_DESIGN) $(GRADE_DESIGN)
BIST_RESET_DESIGN  ?= $(PART_DESIGN)
BIST_RESET_DIR      = $(patsubst %/src/design.json,%,$(BIST_RESET_DESIGN))/checks/bist_reset
BIST_RESET_ARGS     = --models $(CELL_MODELS) --defines $(CELL_DEFINES) --bench tests/chip/bist_reset_tb.sv \
                      --simulator "$(SIM_RUN)"
BIST_RESET_RUN      = python3 scripts/bist_reset.py --design $(BIST_RESET_DESIGN) $(BIST_RESET_ARGS)

bench-bist-reset: $(BIST_RESET_DESIGNS)
	for design in $(BIST_RESET_DESIGNS); do \
	  $(MAKE) --no-print-directory bench-bist-reset-one BIST_RESET_DESIGN=$$design || exit 1; done

bench-bist-reset-one: $(BIST_RESET_DESIGN)
	$(BIST_RESET_RUN) --work $(BIST_RESET_DIR)

# The wrappers' switch check without its mark of the first edge after a
# reset, which must fail in the slot table, the rings 2 and 3 and response
# buffer 0 at the first access after the first trial's reset
BIST_RESET_BAD_RTL  = $(BIST_RESET_DIR)/first_edge/rtl
BIST_RESET_BAD_TERM = s/a_bist_switch : assert (fresh_edge || (/a_bist_switch : assert ((/
BIST_RESET_LOG      = $(BIST_RESET_DIR)/checks/test-bist_reset.log
BIST_RESET_MESSAGE  = A_BIST_EN changed with the macro clock gate open

test-bench-bist-reset: $(BIST_RESET_DESIGNS)
	for design in $(BIST_RESET_DESIGNS); do \
	  $(MAKE) --no-print-directory test-bench-bist-reset-one BIST_RESET_DESIGN=$$design || exit 1; done

test-bench-bist-reset-one: CHECKS_DIR = $(BIST_RESET_DIR)/checks
test-bench-bist-reset-one: $(BIST_RESET_DESIGN)
	rm -rf $(BIST_RESET_BAD_RTL)
	@mkdir -p $(BIST_RESET_BAD_RTL)
	cp $(dir $(BIST_RESET_DESIGN))rtl/*.sv $(BIST_RESET_BAD_RTL)/
	for name in sram_256x32.sv sram_256x64.sv; do \
	  sed '$(BIST_RESET_BAD_TERM)' $(dir $(BIST_RESET_DESIGN))rtl/$$name > $(BIST_RESET_BAD_RTL)/$$name; \
	  test "$$(diff $(dir $(BIST_RESET_DESIGN))rtl/$$name $(BIST_RESET_BAD_RTL)/$$name | grep -c '^[<>]')" = 2 || \
	    { echo "bist_reset: the copy of $$name does not drop exactly one term"; exit 1; }; \
	done
	$(call expect_fail,bist_reset,$(BIST_RESET_RUN) --rtl-dir $(BIST_RESET_BAD_RTL) --work $(BIST_RESET_DIR)/first_edge)
	@for macro in u_slot_table u_capture_ring2 u_capture_ring3 u_response_buffer0; do \
	  grep -q "^bist_reset: FAIL: four-state trial 0: u_core\.u_memory_access\.$$macro\.a_bist_switch at [0-9]* ps: $(BIST_RESET_MESSAGE)$$" \
	    $(BIST_RESET_LOG) || { echo "bist_reset: no switch check failed in $$macro after the first trial's reset"; exit 1; }; \
	done

.PHONY: unit-datapath test-unit-datapath bench-bist-reset bench-bist-reset-one test-bench-bist-reset \
        test-bench-bist-reset-one

endif
