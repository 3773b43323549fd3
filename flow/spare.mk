# ============================================================================
# spare.mk : release 1.3 spare cells on the release 1.2 layout
# ============================================================================

ifndef ECO_SUBMAKE

SPARE_DIR        = build/$(DESIGN_NAME)_spare
SPARE_SRC        = $(SPARE_DIR)/src
SPARE_PATCHES    = $(sort $(wildcard spare/*.patch))
SPARE_DESIGN     = $(SPARE_SRC)/design.json
SPARE_RTL_FILES  = $(addprefix $(SPARE_SRC)/,$(RTL_FILES))
SPARE_PLAN       = $(SPARE_DIR)/results/8_0_spare_plan.txt
SPARE_ODB        = $(SPARE_DIR)/results/8_1_spare_cells.odb
SPARE_START      = $(ECO_DIR)/results

# Release 1.2's patched sources with the further bench cases of release 1.3
$(SPARE_DESIGN): $(ECO_PATCHES) $(SPARE_PATCHES) design.json $(RTL_FILES) scripts/eco_sources.py
	python3 scripts/eco_sources.py --patches $(ECO_PATCHES) $(SPARE_PATCHES) --out $(SPARE_SRC)

spare-sources: $(SPARE_DESIGN)

# Clusters in free sites of the release 1.2 layout, clear of the sample port
# registers, whose clock skew has the least margin
SPARE_KEEP_CLEAR = u_core\.u_sample_capture\.(capture|word)_

$(SPARE_PLAN): $(SPARE_START)/6_final.def $(SPARE_START)/scan_chains.txt scripts/spare_plan.py
	@mkdir -p $(SPARE_DIR)/results $(SPARE_DIR)/reports $(SPARE_DIR)/logs
	python3 scripts/spare_plan.py --def $(SPARE_START)/6_final.def --lef $(ALL_LEFS) \
	  --chains $(SPARE_START)/scan_chains.txt --chain-quota 20 --keep-clear '$(SPARE_KEEP_CLEAR)' --clear-um 60 \
	  --plan $@ --report $(SPARE_DIR)/reports/8_0_spare_plan.rpt

spare-plan: $(SPARE_PLAN)

# The stage on the routed release 1.2 database. A spare gate whose clock
# leaf's driver stands beyond the reach, or whose flops do, gets a buffer.
SPARE_STAMP     = $(SPARE_DIR)/stamps/8_1_spare_cells.hash
SPARE_SETTINGS  = SPARE_CLOCK_REACH_UM=50 SPARE_CLOCK_BUFFER=sg13g2_buf_8 SPARE_NET_BUFFER=sg13g2_buf_2 \
                  SPARE_HOLD_CELL=sg13g2_dlygate4sd1_1 \
                  SPARE_CHAIN_QUOTA=20 SPARE_CLOCK_PAD=u_pad_clk \
                  SPARE_WRAPPER_SKIP="u_core.u_test_clock_gate.* u_core.u_mbist.u_clock_gate.* u_core.u_memory_access.*.u_clock_gate.*"

$(SPARE_STAMP): FORCE flow/spare_cells.tcl flow/common.tcl $(SPARE_PLAN) $(SPARE_START)/6_final.odb \
                $(SPARE_START)/scan_chains.txt $(SDC_FILES) $(SHIFT_SDC_FILES)
	$(call stamp,flow/spare_cells.tcl flow/common.tcl $(SPARE_PLAN) $(SPARE_START)/6_final.odb \
	  $(SPARE_START)/scan_chains.txt $(SDC_FILES) $(SHIFT_SDC_FILES),$(LAYOUT_SETTINGS) $(SPARE_SETTINGS))

$(SPARE_ODB): $(SPARE_STAMP)
	@mkdir -p $(SPARE_DIR)/results $(SPARE_DIR)/reports $(SPARE_DIR)/logs
	RESULTS_DIR=$(SPARE_DIR)/results REPORTS_DIR=$(SPARE_DIR)/reports SPARE_PLAN=$(SPARE_PLAN) $(SPARE_SETTINGS) \
	  START_RESULTS=$(SPARE_START) $(PNR_CMD) flow/spare_cells.tcl 2>&1 | tee $(SPARE_DIR)/logs/8_1_spare_cells.log
	@test -s $@

spare-cells: $(SPARE_ODB)

# GDS and hand-off views by the frozen design's rules
spare-gds: $(SPARE_ODB) $(SPARE_DESIGN)
	$(MAKE) --no-print-directory gds handoff ECO_SUBMAKE=1 BUILD_DIR=$(SPARE_DIR) FINAL_ODB=$(SPARE_ODB) \
	  RTL_FILES="$(SPARE_RTL_FILES)"

.PHONY: spare-sources spare-plan spare-cells spare-gds

endif
