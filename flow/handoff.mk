# ============================================================================
# handoff.mk : hand-off views, their read-back and memory BIST
# ============================================================================

HANDOFF_DIR = $(BUILD_DIR)/handoff
export HANDOFF_DIR

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

HANDOFF_NAME     = $(HANDOFF_DIR)/$(DESIGN_NAME)
HANDOFF_GDS      = $(HANDOFF_NAME).gds
HANDOFF_LEF      = $(HANDOFF_NAME).lef
HANDOFF_NETLIST  = $(HANDOFF_NAME).v
HANDOFF_SPEF     = $(HANDOFF_NAME).spef
HANDOFF_MODES    = func shift
HANDOFF_SDCS     = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_NAME)_$(mode).sdc)
HANDOFF_LIBS     = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(corner).lib)

$(HANDOFF_NETLIST) $(HANDOFF_LEF) $(HANDOFF_SDCS) $(HANDOFF_SPEF) &: $(FINAL_DEF) flow/handoff.tcl \
                                                                     $(SDC_FILES) $(SHIFT_SDC_FILES)
	@mkdir -p $(HANDOFF_DIR)
	$(PNR_CMD) flow/handoff.tcl 2>&1 | tee $(LOG_DIR)/7_handoff.log
	@for view in $(HANDOFF_NETLIST) $(HANDOFF_LEF) $(HANDOFF_SDCS) $(HANDOFF_SPEF); do \
	  test -s $$view || { echo "handoff: $$view not written"; exit 1; }; done

$(HANDOFF_NAME)_%.lib: $(HANDOFF_SPEF) flow/handoff_liberty.tcl
	CORNER=$* $(PNR_CMD) flow/handoff_liberty.tcl 2>&1 | tee $(LOG_DIR)/7_handoff_$*.log
	@test -s $@

# The sealed and filled GDS itself, so that the folder is complete alone
$(HANDOFF_GDS): $(FINAL_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

HANDOFF_VIEWS = $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_SDCS) $(HANDOFF_LIBS)

# ----------------------------------------------------------------------------
# Read-back of the views
# ----------------------------------------------------------------------------

# The timer that sign-off also uses, apart from the router that wrote the views
STA_EXE        ?= sta
STA_CMD         = $(STA_EXE) -no_splash -threads $(THREADS) -exit

# Sign-off's own run of the final layout, whose worst slack the read-back
# must meet at its slow corner
HANDOFF_SIGNOFF        ?= $(SIGNOFF_OUT)
HANDOFF_SIGNOFF_CORNER  = slow_1p08V_125C

# Sign-off extracts the DEF again with its own extractor, times its slow
# corner with 12% more wire capacitance than the nominal rules and 5% of
# on-chip variation, while the read-back takes the router's nominal SPEF as
# it is. A path can therefore read up to about 5% of its delay better here,
# and the tolerance is 5% of the core period. The two differed by 0.078 ns
# of func setup on the layout of runs 014 and by 0.211 ns on that of runs
# 020, whose first read-back failed against the earlier tolerance of 0.15 ns.
# Without the SPEF, hold reads -1.03 ns, far outside it.
HANDOFF_SLACK_TOLERANCE ?= 0.375

# The SPEF keeps the bond pads' metal, whose instances the netlist leaves out
HANDOFF_SPEF_IGNORE     = IO_BOND_*

HANDOFF_CHECK_ARGS = --design $(DESIGN_NAME) --kit-libs $(SC_LIB_SLOW) $(IO_LIB_SLOW) $(MACRO_LIBS_SLOW) \
                     --signoff-corner $(HANDOFF_SIGNOFF_CORNER) --tolerance $(HANDOFF_SLACK_TOLERANCE) \
                     --spef-ignore '$(HANDOFF_SPEF_IGNORE)' --router "$(PNR_CMD)" --timer "$(STA_CMD)"

# Views that are missing fail the check, so none is built here
handoff-check:
	python3 scripts/handoff_check.py $(HANDOFF_CHECK_ARGS) --gds $(HANDOFF_GDS) --lef $(HANDOFF_LEF) \
	  --netlist $(HANDOFF_NETLIST) --spef $(HANDOFF_SPEF) \
	  --sdc $(foreach mode,$(HANDOFF_MODES),$(mode)=$(HANDOFF_NAME)_$(mode).sdc) \
	  --liberty $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_NAME)_$(corner).lib) \
	  --signoff $(HANDOFF_SIGNOFF) --work $(BUILD_DIR)/handoff_check

# A bad set of views: no GDS and no typical Liberty, an abstract without
# irq, an output read as an input, a Liberty cut short, a register output
# without parasitics, a port that the netlist lacks and slack far from the
# sign-off figures beside them. Each fault must be reported.
HANDOFF_BAD = tests/cases/handoff_bad
HANDOFF_BAD_FAULTS = 'gds: .* is missing' 'liberty typ: .* is missing' 'lef: netlist port irq has no pin' \
                     'liberty slow: pin spi_miso is input, the netlist port output' 'liberty fast: does not read' \
                     'spef: driver u_flop/Q has loads and no parasitics' 'sdc shift: Warning' \
                     'sdc func: setup slack'

test-handoff-check:
	$(call expect_fail,handoff_check,python3 scripts/handoff_check.py $(HANDOFF_CHECK_ARGS) \
	  --gds $(HANDOFF_BAD)/clampa.gds --lef $(HANDOFF_BAD)/clampa.lef --netlist $(HANDOFF_BAD)/clampa.v \
	  --spef $(HANDOFF_BAD)/clampa.spef --sdc func=$(HANDOFF_BAD)/clampa_func.sdc \
	  shift=$(HANDOFF_BAD)/clampa_shift.sdc --liberty slow=$(HANDOFF_BAD)/clampa_slow.lib \
	  typ=$(HANDOFF_BAD)/clampa_typ.lib fast=$(HANDOFF_BAD)/clampa_fast.lib \
	  --signoff $(HANDOFF_BAD)/signoff --work $(CHECKS_DIR)/handoff_bad)
	@for fault in $(HANDOFF_BAD_FAULTS); do \
	  grep -q "^handoff_check: FAIL: $$fault" $(CHECKS_DIR)/test-handoff_check.log || \
	    { echo "handoff_check: no fault '$$fault' reported"; exit 1; }; done

# ----------------------------------------------------------------------------
# Worst endpoints
# ----------------------------------------------------------------------------

# The ten worst setup endpoints of func at the slow corner, each with its
# path class, from the hand-off views with sign-off's 5% derate
WORST_COUNT    = 10
WORST_REPORT   = $(REPORTS_DIR)/8_worst_endpoints_func_slow.rpt

worst-endpoints:
	KIT_LIBS="$(SC_LIB_SLOW) $(IO_LIB_SLOW) $(MACRO_LIBS_SLOW)" NETLIST=$(HANDOFF_NETLIST) SPEF=$(HANDOFF_SPEF) \
	  SDC=$(HANDOFF_NAME)_func.sdc DESIGN_NAME=$(DESIGN_NAME) COUNT=$(WORST_COUNT) MODE=func CORNER=slow \
	  REPORT=$(WORST_REPORT) $(STA_CMD) scripts/worst_endpoints.tcl > $(LOG_DIR)/8_worst_endpoints.log 2>&1
	@grep -q '^# end' $(WORST_REPORT)
	@cat $(WORST_REPORT)

# ----------------------------------------------------------------------------
# Memory BIST on the final netlist
# ----------------------------------------------------------------------------

BIST_NETLIST   ?= $(HANDOFF_NETLIST)
BIST_ARGS       = --defines $(CELL_DEFINES) --bench $(BENCH_FILES) --bench-library $(BENCH_LIBRARY) \
                  --bench-top $(BENCH_TOP) --dut $(BENCH_TOP).dut --simulator "$(SIM_RUN)" --plusargs $(BENCH_PLUSARGS)

check-bist:
	python3 scripts/memory_bist.py --netlist $(BIST_NETLIST) --models $(CELL_MODELS) $(BIST_ARGS) \
	  --work $(CHECKS_DIR)/bist

# One cell of one macro stuck at 1 in a copy of the kit's SRAM model. The
# BIST must report that macro failing and every other one passing.
SRAM_CORE_MODEL    = $(filter %/RM_IHPSG13_1P_core_behavioral_bm_bist.v,$(CELL_MODELS))
BIST_FAULT_MODEL   = $(CHECKS_DIR)/bist_fault/$(notdir $(SRAM_CORE_MODEL))
BIST_MACROS        = u_slot_table u_capture_ring0 u_capture_ring1 u_capture_ring2 u_capture_ring3 \
                     u_response_buffer0 u_response_buffer1
BIST_FAULT_MACRO   = u_capture_ring2
BIST_FAULT_ADDRESS = 90
BIST_FAULT_BIT     = 5
BIST_FAULT_VALUE   = 1

test-check-bist:
	python3 scripts/sram_fault.py --model $(SRAM_CORE_MODEL) --out $(BIST_FAULT_MODEL) --scope $(BIST_FAULT_MACRO) \
	  --address $(BIST_FAULT_ADDRESS) --bit $(BIST_FAULT_BIT) --value $(BIST_FAULT_VALUE)
	$(call expect_fail,memory_bist,python3 scripts/memory_bist.py --netlist $(BIST_NETLIST) \
	  --models $(patsubst $(SRAM_CORE_MODEL),$(BIST_FAULT_MODEL),$(CELL_MODELS)) $(BIST_ARGS) \
	  --work $(CHECKS_DIR)/bist_fault)
	@log=$(CHECKS_DIR)/test-memory_bist.log; \
	  test "$$(grep -c '^memory_bist: fault model: ' $$log)" = 1 || { echo "memory_bist: fault not in exactly one macro"; exit 1; }; \
	  grep -q '^memory_bist: FAIL: .*$(BIST_FAULT_MACRO)\..*BIST reports fail' $$log || \
	    { echo "memory_bist: $(BIST_FAULT_MACRO) not reported failing"; exit 1; }; \
	  for macro in $(filter-out $(BIST_FAULT_MACRO),$(BIST_MACROS)); do \
	    ! grep -q "^memory_bist: FAIL: .*$$macro\\." $$log || { echo "memory_bist: $$macro reported failing"; exit 1; }; done

.PHONY: handoff-check test-handoff-check worst-endpoints check-bist test-check-bist
