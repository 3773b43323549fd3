# ============================================================================
# spare.mk : check and map of the spare-cell clusters
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

SPARE_DIR      ?= build/$(DESIGN_NAME)_spare
SPARE_DEF      ?= $(SPARE_DIR)/results/6_final.def
SPARE_CHAINS   ?= $(SPARE_DIR)/results/scan_chains.txt
SPARE_PLAN     ?= $(SPARE_DIR)/results/8_0_spare_plan.txt
SPARE_MAP      ?= $(SPARE_DIR)/results/spare_map.tsv
SPARE_PLAN_RPT ?= $(SPARE_DIR)/reports/8_0_spare_plan.rpt
SPARE_BAD_DIR   = $(CHECKS_DIR)/spare_bad

SPARE_UNITS     = capture_writer chip_timing code_port delay_lines filter_array frame_assembler mbist \
                  memory_access quiescent_tracker register_bank sample_capture sample_fifo slot_scheduler \
                  spi_slave symbol_decoder window_stage

# The test clock gate, the BIST gate and the per-SRAM gates clock no register
# of a unit in functional mode, so no spare gate may hang below them
SPARE_EXCLUDED  = u_core.u_test_clock_gate.u_cell u_core.u_mbist.u_clock_gate.u_cell \
                  'u_core.u_memory_access.*.u_clock_gate.u_cell'

# Release 1.1's power record holds the open fraction of every wrapper gate
SPARE_OPEN      = runs/026_power_record.rst

SPARE_REACH     = --register-reach 200 --flop-reach 50 --buffer-reach 10
SPARE_CHAIN_LENGTH ?= 1744 1745
SPARE_ARGS      = --lefs $(ALL_LEFS) --units $(SPARE_UNITS) $(SPARE_REACH) --chain-length $(SPARE_CHAIN_LENGTH) \
                  --chain-spares 20 --clock-pad u_pad_$(CORE_CLOCK).u_cell \
                  --scan-enable-pad $(SCAN_ENABLE_PAD).u_cell --excluded-gates $(SPARE_EXCLUDED)

# ----------------------------------------------------------------------------
# Check and map
# ----------------------------------------------------------------------------

spare-check:
	python3 scripts/spare_check.py --def $(SPARE_DEF) --chains $(SPARE_CHAINS) --plan $(SPARE_PLAN) $(SPARE_ARGS)

spare-map:
	python3 scripts/spare_map.py --def $(SPARE_DEF) --chains $(SPARE_CHAINS) --lefs $(ALL_LEFS) \
	  --units $(SPARE_UNITS) --open-fractions $(SPARE_OPEN) --plan-report $(SPARE_PLAN_RPT) --output $(SPARE_MAP)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# command, file or text of the line that the failure must print
define expect_spare_line
	$(call expect_fail,spare_check,$(1))
	@grep -qF $(2) $(CHECKS_DIR)/test-spare_check.log || { echo "spare_check: missed the expected line"; exit 1; }

endef

SPARE_FAULTS    = cluster_far flop_far gate_inferred

# Copies of the final DEF with one cluster moved away, one spare flop 80 um
# from its gate, and one spare gate on an inferred gate
test-spare-check:
	python3 scripts/spare_fault.py --def $(SPARE_DEF) --lefs $(ALL_LEFS) --register-reach 200 --flop-offset 80 \
	  --out $(SPARE_BAD_DIR)
	$(foreach fault,$(SPARE_FAULTS),$(call expect_spare_line,python3 scripts/spare_check.py \
	  --def $(SPARE_BAD_DIR)/$(fault).def --chains $(SPARE_CHAINS) --plan $(SPARE_PLAN) $(SPARE_ARGS), \
	  -f $(SPARE_BAD_DIR)/$(fault).expect))

# The small cluster of tests/cases: the good layout passes, so does a far
# flop behind a buffer beside its gate, and every bad layout fails with its
# own line
SPARE_CASE      = tests/cases/spare_check
SPARE_CASE_BAD  = $(CHECKS_DIR)/spare_case_bad
SPARE_CASE_ARGS = --lefs $(SC_LEF) $(IO_LEF) $(SPARE_REACH) --chain-length 4 5 --chain-spares 1 \
                  --clock-pad u_pad_clk.u_cell --scan-enable-pad u_pad_scan_en.u_cell
SPARE_CASE_RUN  = python3 scripts/spare_check.py $(SPARE_CASE_ARGS) --units alpha --plan $(SPARE_CASE)/plan.txt

# DEF, chains and further options, text of the expected line
spare_case = $(call expect_spare_line,$(SPARE_CASE_RUN) --def $(SPARE_CASE)/$(1) --chains $(SPARE_CASE)/$(2),'$(3)')

test-spare-check-cases:
	$(SPARE_CASE_RUN) --def $(SPARE_CASE)/good.def --chains $(SPARE_CASE)/chains.txt
	$(SPARE_CASE_RUN) --def $(SPARE_CASE)/flop_buffered.def --chains $(SPARE_CASE)/chains.txt
	python3 scripts/spare_fault.py --def $(SPARE_CASE)/good.def --lefs $(SC_LEF) $(IO_LEF) --out $(SPARE_CASE_BAD)
	$(foreach fault,$(SPARE_FAULTS),$(call expect_spare_line,$(SPARE_CASE_RUN) --def $(SPARE_CASE_BAD)/$(fault).def \
	  --chains $(SPARE_CASE)/chains.txt,-f $(SPARE_CASE_BAD)/$(fault).expect))
	$(call spare_case,wrong_master.def,chains.txt,spare_c01_buf is a sg13g2_buf_2)
	$(call spare_case,flop_clock.def,chains.txt,spare_c01_flop_1 CLK (net clk_leaf_alpha) comes from)
	$(call spare_case,good.def,chains.txt --excluded-gates 'u_core.u_alpha.*',a wrapper gate that spare gates must not use)
	$(call spare_case,good.def,chains.txt --clock-pad u_pad_rst_n.u_cell,whose clock roots are u_pad_clk.u_cell p2c)
	$(call spare_case,tie_load.def,chains.txt,tie net spare_c01_lo_0 of spare_c01_tielo_0 has a load u_core.u_beta)
	$(call spare_case,unconnected.def,chains.txt,spare_c01_mux2 input S is unconnected)
	$(call spare_case,scan_enable.def,chains.txt,spare_c01_gate SCE does not come from u_pad_scan_en.u_cell)
	$(call spare_case,reset.def,chains.txt,spare_c01_flop_1 RESET_B comes from u_pad_rst_n.u_cell p2c inverted)
	$(call spare_case,chain_link.def,chains.txt,SCD does not come from spare_c01_flop_0 Q)
	$(call spare_case,good.def,chains_short.txt,chain 1 holds 0 spare flops)
	$(call spare_case,good.def,chains.txt --plan $(SPARE_CASE)/plan_single.txt,spare_c01_flop_1 is not in the placement plan)
	$(call spare_case,good.def,chains.txt --plan $(SPARE_CASE)/plan_chain.txt,spare_c01_flop_1 is in chain 1)
	$(call spare_case,good.def,chains.txt --units alpha beta,unit alpha is served by no cluster)
	@if $(SPARE_CASE_RUN) --def $(SPARE_CASE)/unparsed.def --chains $(SPARE_CASE)/chains.txt \
	  > $(CHECKS_DIR)/test-spare_check.log; then echo "spare_check: passed an unparsed DEF"; exit 1; \
	  else test $$? = 2 && grep -q '^spare_check: cannot run: .*unparsed' $(CHECKS_DIR)/test-spare_check.log || \
	  { cat $(CHECKS_DIR)/test-spare_check.log; echo "spare_check: no cannot-run on an unparsed DEF"; exit 1; }; fi

.PHONY: spare-check spare-map test-spare-check test-spare-check-cases
