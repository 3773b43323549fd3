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
DATAPATH_RTL        ?= $(METAL_SRC)/rtl
DATAPATH_DIR        ?= $(METAL_DIR)/unit/datapath
DATAPATH_GAIN_CASES  = negative_gain negative_gain_1 negative_gain_2 negative_gain_3
DATAPATH_CASES      ?= full_load partial_load idle errors filter_timing $(DATAPATH_GAIN_CASES)
DATAPATH_UNIT        = python3 scripts/datapath_unit.py --simulator "$(SIM_RUN)"

unit-datapath: $(METAL_DESIGN)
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
test-unit-datapath: $(METAL_DESIGN)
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

.PHONY: unit-datapath test-unit-datapath

endif
