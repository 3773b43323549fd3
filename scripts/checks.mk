# ============================================================================
# checks.mk : the project's own checks on a netlist or layout
# ============================================================================

include tools/sim.mk

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The placed design until the routed one exists; each can be given on the
# command line, such as CHECK_DEF=build/clampa/final/clampa.def
CHECK_NETLIST  ?= $(RESULTS_DIR)/3_place.v
CHECK_DEF      ?= $(RESULTS_DIR)/3_3_detail_place.def
CHECK_SPEF     ?=
CHECK_CHAINS   ?= $(RESULTS_DIR)/scan_chains.txt
CHECKS_DIR     ?= build/checks

CHECK_LIBS      = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
                  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib

# The kit's cell models; the SRAM model needs its functional view, because
# its timing view takes the clock from the timing checks that are left out
CELL_MODELS     = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
                  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
CELL_DEFINES    = FUNCTIONAL

# The chip testbench and its workloads
bench_field     = $(shell python3 -c 'import json; value = json.load(open("design.json"))["bench"]["$(1)"]; \
                    print(" ".join(value) if isinstance(value, list) else value)')
BENCH_FILES    := $(call bench_field,files)
BENCH_LIBRARY  := $(call bench_field,inc)
BENCH_TOP      := $(call bench_field,top)
WORKLOADS       = full_load partial_load idle
IDLE_WORKLOAD   = idle

# The bench's clk period, which a grade sets to the nearest period that the
# simulator's 1 ps grid holds in two equal halves
BENCH_PERIOD   ?= $(CORE_CLOCK_PERIOD)
BENCH_PLUSARGS  = +period_ns=$(BENCH_PERIOD)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_SHIFT_ARGS = --liberty $(CHECK_LIBS) --models $(CELL_MODELS) --defines $(CELL_DEFINES) \
                  --bench tests/chip/scan_shift_tb.sv --simulator "$(SIM_RUN)"

check-scan-shift:
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --work $(CHECKS_DIR)/scan_shift $(SCAN_SHIFT_ARGS)

test-check-scan-shift:
	$(call expect_fail,scan_shift,python3 scripts/scan_shift.py --netlist tests/cases/scan_bad/clampa.v \
	  --chains tests/cases/scan_bad/scan_chains.txt --work $(CHECKS_DIR)/scan_bad $(SCAN_SHIFT_ARGS))

# ----------------------------------------------------------------------------
# Outputs after reset
# ----------------------------------------------------------------------------

RESET_X_ARGS    = --models $(CELL_MODELS) --defines $(CELL_DEFINES) --bench tests/chip/reset_x_tb.sv \
                  --period-ns $(BENCH_PERIOD) --simulator "$(SIM_RUN)"

check-reset-x:
	python3 scripts/reset_x.py --netlist $(CHECK_NETLIST) --work $(CHECKS_DIR)/reset_x $(RESET_X_ARGS)

test-check-reset-x:
	$(call expect_fail,reset_x,python3 scripts/reset_x.py --netlist tests/cases/reset_x_bad/clampa.v \
	  --work $(CHECKS_DIR)/reset_x_bad $(RESET_X_ARGS))

# ----------------------------------------------------------------------------
# SRAM enables
# ----------------------------------------------------------------------------

SRAM_ARGS       = --workloads $(WORKLOADS) --idle $(IDLE_WORKLOAD) --dut $(BENCH_TOP).dut --plusargs $(BENCH_PLUSARGS)

check-sram-enables:
	python3 scripts/sram_enables.py --netlist $(CHECK_NETLIST) $(SRAM_ARGS) \
	  --models $(CELL_MODELS) --defines $(CELL_DEFINES) --bench $(BENCH_FILES) --bench-library $(BENCH_LIBRARY) \
	  --bench-top $(BENCH_TOP) --simulator "$(SIM_RUN)" --work $(CHECKS_DIR)/sram_enables

test-check-sram-enables:
	$(call expect_fail,sram_enables,python3 scripts/sram_enables.py $(SRAM_ARGS) \
	  --vcd $(foreach test,$(WORKLOADS),$(test)=tests/cases/sram_bad/$(test).vcd))

# ----------------------------------------------------------------------------
# Workload power
# ----------------------------------------------------------------------------

# OpenROAD, whose timer the sign-off's power check also uses
POWER_EXE      ?= openroad
POWER_CMD       = $(POWER_EXE) -no_splash -threads $(SIM_THREADS) -exit

# Each run prints its window, the measured periods of its case, as the two
# figures that the sign-off's power check also reads
POWER_WINDOW    = workload_start_ns workload_end_ns

POWER_ARGS      = --workloads $(WORKLOADS) --window $(POWER_WINDOW) --period-ns $(BENCH_PERIOD) \
                  --plusargs $(BENCH_PLUSARGS) --idle-target 15 --partial-target 40 --idle-budget 12 --max-cycles 50000

check-power:
	python3 scripts/workload_power.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --spef "$(CHECK_SPEF)" \
	  $(POWER_ARGS) \
	  --models $(CELL_MODELS) --defines $(CELL_DEFINES) --bench $(BENCH_FILES) --bench-library $(BENCH_LIBRARY) \
	  --bench-top $(BENCH_TOP) --dut $(BENCH_TOP).dut --simulator "$(SIM_RUN)" --analyzer "$(POWER_CMD)" \
	  --lefs $(TECH_LEF) $(SC_LEF) $(IO_LEF) $(BONDPAD_LEF) $(MACRO_LEFS) --libs $(CHECK_LIBS) \
	  --sdc $(SDC_FILES) --rc $(PLATFORM_RC) --work $(CHECKS_DIR)/power

test-check-power:
	$(call expect_fail,workload_power,python3 scripts/workload_power.py $(POWER_ARGS) \
	  --reports $(foreach test,$(WORKLOADS),$(test)=tests/cases/power_bad/$(test).power.log) \
	  --bench-logs $(foreach test,$(WORKLOADS),$(test)=tests/cases/power_bad/$(test).log))

# ----------------------------------------------------------------------------
# Power table
# ----------------------------------------------------------------------------

# Reads the instance reports of the last check-power run with the same
# CHECK_NETLIST and CHECKS_DIR; POWER_TABLE_RUN names the run record of a
# table that is committed
POWER_TABLE      ?= $(CHECKS_DIR)/power/power_table.rst
POWER_TABLE_RUN  ?=
POWER_TARGETS     = partial_load=40 idle=15
POWER_TABLE_ARGS  = --liberty $(CHECK_LIBS) --constants test_mode=0 scan_en=0 --workloads $(WORKLOADS) \
                    --targets $(POWER_TARGETS)

power-table:
	python3 scripts/power_table.py --netlist $(CHECK_NETLIST) --reports $(CHECKS_DIR)/power $(POWER_TABLE_ARGS) \
	  --run "$(POWER_TABLE_RUN)" --output $(POWER_TABLE)

# One report with a cut line, one set that lacks an instance, and a target
# that is not a number
test-power-table:
	$(call expect_fail,power_table,python3 scripts/power_table.py --netlist tests/cases/power_table_bad/clampa.v \
	  --reports tests/cases/power_table_bad/unparsed $(POWER_TABLE_ARGS))
	$(call expect_fail,power_table,python3 scripts/power_table.py --netlist tests/cases/power_table_bad/clampa.v \
	  --reports tests/cases/power_table_bad/short $(POWER_TABLE_ARGS))
	$(call expect_fail,power_table,python3 scripts/power_table.py --netlist tests/cases/power_table_bad/clampa.v \
	  --reports tests/cases/power_table_bad/unparsed --liberty $(CHECK_LIBS) --workloads $(WORKLOADS) \
	  --targets partial_load=40 idle=fifteen)
	@grep -q '^power_table: FAIL: target idle=fifteen is not TEST=PERCENT' $(CHECKS_DIR)/test-power_table.log || \
	  { echo "power_table: the bad target was not named"; exit 1; }

# ----------------------------------------------------------------------------
# Power record
# ----------------------------------------------------------------------------

# Reads the same reports as the power table, with their pin activity, bench
# logs and CHECK_DEF; POWER_RECORD_RUN names the run record, and
# POWER_RECORD_LAYOUT the runs that built the layout
POWER_RECORD        ?= $(CHECKS_DIR)/power/power_record.rst
POWER_RECORD_RUN    ?=
POWER_RECORD_LAYOUT ?=
POWER_RECORD_ARGS    = --liberty $(CHECK_LIBS) --constants test_mode=0 scan_en=0 --workloads $(WORKLOADS) \
                       --window $(POWER_WINDOW) --period-ns $(BENCH_PERIOD) --sample-rate 48 --idle-target 15

power-record:
	python3 scripts/power_record.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --reports $(CHECKS_DIR)/power \
	  $(POWER_RECORD_ARGS) --run "$(POWER_RECORD_RUN)" --layout-runs "$(POWER_RECORD_LAYOUT)" --output $(POWER_RECORD)

# A pin activity without a gate's GATE pin, and an instance report cut short
POWER_RECORD_BAD = tests/cases/power_record_bad

test-power-record:
	$(call expect_fail,power_record,python3 scripts/power_record.py --netlist $(POWER_RECORD_BAD)/clampa.v \
	  --def $(POWER_RECORD_BAD)/placed.def --reports $(POWER_RECORD_BAD)/gate_pin $(POWER_RECORD_ARGS))
	$(call expect_fail,power_record,python3 scripts/power_record.py --netlist $(POWER_RECORD_BAD)/clampa.v \
	  --def $(POWER_RECORD_BAD)/placed.def --reports $(POWER_RECORD_BAD)/short $(POWER_RECORD_ARGS))

# ----------------------------------------------------------------------------
# Compensation loop latency
# ----------------------------------------------------------------------------

# The bench's code port test writes TRACKER_CONTROL k = 2 before its samples
LATENCY_TEST   ?= codeport
LATENCY_ARGS    = --period-ns $(BENCH_PERIOD) --plusargs $(BENCH_PLUSARGS) --tracker-k 2 --max-cycles 8

check-loop-latency:
	python3 scripts/loop_latency.py --netlist $(CHECK_NETLIST) $(LATENCY_ARGS) --test $(LATENCY_TEST) \
	  --models $(CELL_MODELS) --defines $(CELL_DEFINES) --bench $(BENCH_FILES) --bench-library $(BENCH_LIBRARY) \
	  --bench-top $(BENCH_TOP) --dut $(BENCH_TOP).dut --simulator "$(SIM_RUN)" --work $(CHECKS_DIR)/loop_latency

check-loop-latency-rtl:
	python3 scripts/loop_latency.py --rtl $(RTL_FILES) $(LATENCY_ARGS) --test $(LATENCY_TEST) \
	  --models $(CELL_MODELS) --defines $(CELL_DEFINES) --bench $(BENCH_FILES) --bench-library $(BENCH_LIBRARY) \
	  --bench-top $(BENCH_TOP) --dut $(BENCH_TOP).dut --simulator "$(SIM_RUN)" --work $(CHECKS_DIR)/loop_latency_rtl

test-check-loop-latency:
	$(call expect_fail,loop_latency,python3 scripts/loop_latency.py $(LATENCY_ARGS) \
	  --events tests/cases/latency_bad/code_port.log)

# ----------------------------------------------------------------------------
# Bench runs outside the sign-off bench
# ----------------------------------------------------------------------------

# The windows run, which ends with late windows at normal and bunched word
# spacing, in the four-state simulator. Its log also holds the RTL's
# assertions, among them the frame assembler's check that no window opens
# over an open frame, which the sign-off bench builds without. Only the
# bench's own verdict decides, and the assertions that fire before the
# power-on reset must be told apart by their time in the log.
BENCH_RUN_ARGS  = --rtl $(RTL_FILES) --models $(CELL_MODELS) --defines $(CELL_DEFINES) --bench $(BENCH_FILES) \
                  --bench-library $(BENCH_LIBRARY) --bench-top $(BENCH_TOP) --simulator "$(SIM_RUN)" \
                  --work $(CHECKS_DIR)/bench_runs

bench-overlap: BENCH_TEST = windows

bench-overlap bench-test:
	python3 scripts/bench_run.py $(BENCH_RUN_ARGS) --test $(BENCH_TEST)

# ----------------------------------------------------------------------------
# Formal proofs
# ----------------------------------------------------------------------------

# Every proof reads the RTL from FORMAL_RTL_DIR, and each bad case is a patch
# on the files of that folder, applied to a copy at test time, so that the
# same targets prove another copy of the RTL, such as
# FORMAL_RTL_DIR=build/clampa_eco/src/rtl
FORMAL_RTL_DIR ?= rtl
FORMAL_PROVE    = python3 scripts/formal_prove.py --rtl-dir $(FORMAL_RTL_DIR)

# The registered request covers every gate enable of the window region, on
# the RTL for every input sequence
FORMAL_SBY      = tests/formal/window_enable/window_enable.sby

formal-window-enable:
	$(FORMAL_PROVE) --name window_enable --sby $(FORMAL_SBY) --task prove \
	  --work $(CHECKS_DIR)/formal_window_enable

test-formal-window-enable:
	$(call expect_fail,window_enable,$(FORMAL_PROVE) --name window_enable --sby $(FORMAL_SBY) \
	  --task bad --patch tests/cases/window_enable_bad/window_stage.patch \
	  --work $(CHECKS_DIR)/formal_window_enable_bad)

# The capture writer's gate, against the same writer clocked on every edge
CAPTURE_SBY       = tests/formal/capture_writer/capture_writer.sby
CAPTURE_BAD_PATCH = tests/cases/capture_writer_bad/capture_writer.patch

formal-capture-writer:
	$(FORMAL_PROVE) --name capture_writer --sby $(CAPTURE_SBY) --task prove \
	  --work $(CHECKS_DIR)/formal_capture_writer

test-formal-capture-writer:
	$(call expect_fail,capture_writer,$(FORMAL_PROVE) --name capture_writer --sby $(CAPTURE_SBY) \
	  --task bad --patch $(CAPTURE_BAD_PATCH) --work $(CHECKS_DIR)/formal_capture_writer_bad)

# The capture writer's sample inputs, zero while capture is not armed and the
# core's sample word while it is, in the whole core
CAPTURE_MASK_SBY = tests/formal/capture_mask/capture_mask.sby

formal-capture-mask:
	$(FORMAL_PROVE) --name capture_mask --sby $(CAPTURE_MASK_SBY) --task prove \
	  --work $(CHECKS_DIR)/formal_capture_mask

test-formal-capture-mask:
	$(call expect_fail,capture_mask,$(FORMAL_PROVE) --name capture_mask --sby $(CAPTURE_MASK_SBY) \
	  --task bad --patch tests/cases/capture_mask_bad/clampa_core.patch \
	  --work $(CHECKS_DIR)/formal_capture_mask_bad)

# The core gate, open whenever a gate on clk_core is enabled; the gates are
# found in the design under proof, those whose clock comes from the core
# gate's output, and none found fails the run
CORE_GATE_SBY  = tests/formal/core_gate/core_gate.sby
CORE_GATE_CELL = u_core.u_core_gate.u_cell

formal-core-gate:
	$(FORMAL_PROVE) --name core_gate --sby $(CORE_GATE_SBY) --task prove --gates-below $(CORE_GATE_CELL) \
	  --work $(CHECKS_DIR)/formal_core_gate

test-formal-core-gate:
	$(call expect_fail,core_gate,$(FORMAL_PROVE) --name core_gate --sby $(CORE_GATE_SBY) \
	  --task bad --gates-below $(CORE_GATE_CELL) --patch tests/cases/core_gate_bad/clampa_core.patch \
	  --work $(CHECKS_DIR)/formal_core_gate_bad)

# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------

GATING_ARGS     = --liberty $(CHECK_LIBS) --root $(CORE_CLOCK) --constants test_mode=0 scan_en=0

check-clock-gating:
	python3 scripts/clock_gating.py --netlist $(CHECK_NETLIST) $(GATING_ARGS)

test-check-clock-gating:
	$(call expect_fail,clock_gating,python3 scripts/clock_gating.py \
	  --netlist tests/cases/clock_gating_bad/clampa.v $(GATING_ARGS))

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------

# A test passes only when the check reports a failed target, not when it
# cannot run
define expect_fail
	@mkdir -p $(CHECKS_DIR); log=$(CHECKS_DIR)/test-$(1).log; \
	  if $(2) > $$log 2>&1; then cat $$log; echo "$(1): passed a bad input"; exit 1; fi; \
	  cat $$log; grep -q '^$(1): FAIL: ' $$log || { echo "$(1): did not fail on a target"; exit 1; }
endef

CHECKS          = check-scan-shift check-reset-x check-clock-gating check-sram-enables check-power \
                  check-loop-latency
TEST_CHECKS     = $(addprefix test-,$(CHECKS)) test-power-table test-power-record

checks:
	@failed=""; for check in $(CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; echo "checks: all passed"

test-checks:
	@failed=""; for check in $(TEST_CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "test-checks: failed:$$failed"; exit 1; fi; echo "test-checks: all passed"

.PHONY: checks test-checks check-loop-latency-rtl bench-overlap bench-test formal-window-enable test-formal-window-enable \
        formal-capture-writer test-formal-capture-writer formal-capture-mask test-formal-capture-mask \
        formal-core-gate test-formal-core-gate power-table \
        power-record $(CHECKS) $(TEST_CHECKS)
