# ============================================================================
# trace.mk : one timing path traced across the release builds
# ============================================================================

# Each build is timed from its own hand-off netlist and SPEF, one corner a
# session. Sign-off's reports and its own extraction are read, not rerun.
TRACE_DIR      ?= build/trace
TRACE_BUILDS   ?= 1.2=$(ECO_DIR) 1.3=$(SPARE_DIR) 1.4=$(METAL_DIR)
TRACE_SIGNOFF  ?= 1.2=build/signoff-eco-quick 1.3=build/signoff-spare-quick 1.4=build/signoff-metal-quick
TRACE_SDC      ?= $(firstword $(SDC_FILES))
TRACE_MODE     ?= func

# The path and its corner; the worst hold path of release 1.4 by default
TRACE_NAME     ?= hold
TRACE_CORNER   ?= fast_1p32V_m40C
TRACE_DELAY    ?= min
TRACE_START    ?= u_core.u_delay_lines.g_bus[4].line[74]$$_DFF_PN0_
TRACE_END      ?= u_core.u_delay_lines.g_bus[5].line[140]$$_DFF_PN0_
TRACE_FROM     ?= $(TRACE_START)/CLK
TRACE_TO       ?= $(TRACE_END)/SCD
TRACE_NETS     ?= clknet_2_0_0__00459_ clknet_3_2__f__00459_ clknet_leaf_12__00454_

# Sign-off's libraries of each corner
TRACE_LIBS_fast_1p32V_m40C = $(KIT_FLOW)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(IO_LIB_FAST) \
                             $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                             $(KIT_FLOW)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
TRACE_LIBS_slow_1p08V_125C = $(KIT_FLOW)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(IO_LIB_SLOW) \
                             $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                             $(KIT_FLOW)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
TRACE_REPORT   = $(if $(filter min,$(TRACE_DELAY)),hold,setup).rpt
TRACE_OUT      = $(TRACE_DIR)/$(TRACE_NAME)

# ----------------------------------------------------------------------------
# Path trace
# ----------------------------------------------------------------------------

path-trace:
	@mkdir -p $(TRACE_OUT)
	@for item in $(TRACE_BUILDS); do label=$${item%%=*}; dir=$${item#*=}; \
	  echo "path-trace: $$label from $$dir/handoff at $(TRACE_CORNER)"; \
	  KIT_LIBS="$(TRACE_LIBS_$(TRACE_CORNER))" NETLIST=$$dir/handoff/$(DESIGN_NAME).v \
	    SPEF=$$dir/handoff/$(DESIGN_NAME).spef SDC=$(TRACE_SDC) DESIGN_NAME=$(DESIGN_NAME) DELAY=$(TRACE_DELAY) \
	    FROM='$(TRACE_FROM)' TO='$(TRACE_TO)' REPORT=$(TRACE_OUT)/handoff_$$label.rpt \
	    $(STA_CMD) scripts/path_nets.tcl > $(TRACE_OUT)/handoff_$$label.log 2>&1 || { tail -5 $(TRACE_OUT)/handoff_$$label.log; exit 1; }; \
	  grep -q '^# end' $(TRACE_OUT)/handoff_$$label.rpt || { echo "path-trace: $$label report unfinished"; exit 1; }; \
	done
	python3 scripts/path_compare.py --start '$(TRACE_START)' --end '$(TRACE_END)' \
	  $(foreach item,$(TRACE_BUILDS),$(firstword $(subst =, ,$(item)))=$(TRACE_OUT)/handoff_$(firstword $(subst =, ,$(item))).rpt) \
	  > $(TRACE_OUT)/handoff_path.txt
	python3 scripts/path_compare.py --start '$(TRACE_START)' --end '$(TRACE_END)' \
	  $(foreach item,$(TRACE_SIGNOFF),$(item)/timing/$(TRACE_MODE)/$(TRACE_CORNER)/$(TRACE_REPORT)) \
	  > $(TRACE_OUT)/signoff_path.txt
	python3 scripts/spef_nets.py $(foreach net,$(TRACE_NETS),--net '$(net)') \
	  $(foreach item,$(TRACE_BUILDS),$(item)/handoff/$(DESIGN_NAME).spef) > $(TRACE_OUT)/handoff_nets.txt
	python3 scripts/spef_nets.py $(foreach net,$(TRACE_NETS),--net '$(net)') \
	  $(foreach item,$(TRACE_SIGNOFF),$(item)/parasitics/$(TRACE_CORNER).spef) > $(TRACE_OUT)/signoff_nets.txt
	@cat $(TRACE_OUT)/signoff_path.txt

# The worst func setup path of releases 1.3 and 1.4 at the slow corner
path-trace-setup:
	$(MAKE) --no-print-directory path-trace TRACE_NAME=setup TRACE_CORNER=slow_1p08V_125C TRACE_DELAY=max \
	  TRACE_START='u_core.u_mbist.state[1]$$$$_DFFE_PN0P_' TRACE_END='clockgate$$$$_20' \
	  TRACE_TO='clockgate$$$$_20/GATE' \
	  TRACE_NETS='net10542 _02259_ _00401_ clknet_leaf_6__00459_ clknet_0__00400_ clknet_leaf_3__00400_'

.PHONY: path-trace path-trace-setup

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

# A new wire beside a clock branch must be found in the DEF, in the SPEF and
# in the capture delay, and a cut report or a missing net cannot run
TRACE_CASE = tests/cases/path_trace

define expect_cannot_run
	@mkdir -p $(CHECKS_DIR); log=$(CHECKS_DIR)/test-$(1).log; \
	  if $(2) > $$log 2>&1; then cat $$log; echo "$(1): ran on a bad input"; exit 1; fi; \
	  cat $$log; grep -q '^$(1): cannot run: ' $$log || { echo "$(1): did not say why it cannot run"; exit 1; }
endef

test-path-trace:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/def_parallel.py --def $(TRACE_CASE)/layout.def --net branch > $(CHECKS_DIR)/def_parallel.txt
	grep -q '^beside  *120.0  Metal4 40.0 at 0.415, Metal5 80.0 at 0.420$$' $(CHECKS_DIR)/def_parallel.txt
	! grep -q '^apart\|^crossing' $(CHECKS_DIR)/def_parallel.txt
	python3 scripts/spef_nets.py --net branch before=$(TRACE_CASE)/before.spef after=$(TRACE_CASE)/after.spef \
	  > $(CHECKS_DIR)/spef_nets.txt
	grep -q '^  to beside  *0.000  *24.000$$' $(CHECKS_DIR)/spef_nets.txt
	grep -q '^  total  *50.000  *70.000$$' $(CHECKS_DIR)/spef_nets.txt
	python3 scripts/path_compare.py --start launch_reg --end capture_reg before=$(TRACE_CASE)/before.rpt \
	  after=$(TRACE_CASE)/after.rpt > $(CHECKS_DIR)/path_compare.txt
	grep -q '^capture clock  *0.1230  *0.1350  *+12.0$$' $(CHECKS_DIR)/path_compare.txt
	grep -q '^slack  *0.1810  *0.1720  *-9.0$$' $(CHECKS_DIR)/path_compare.txt
	$(call expect_cannot_run,path_compare,python3 scripts/path_compare.py --start launch_reg --end capture_reg \
	  before=$(TRACE_CASE)/before.rpt after=$(TRACE_CASE)/cut.rpt)
	$(call expect_cannot_run,spef_nets,python3 scripts/spef_nets.py --net beside before=$(TRACE_CASE)/before.spef \
	  after=$(TRACE_CASE)/after.spef)
	$(call expect_cannot_run,def_parallel,python3 scripts/def_parallel.py --def $(TRACE_CASE)/layout.def --net missing)

.PHONY: test-path-trace
