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

# The function checks of release 1.3's sources, beside the earlier ones in CI
SPARE_SIGNOFF_CONFIG = signoff/clampa_spare.toml

ci-spare-function: $(SPARE_DESIGN)
	signoff run $(SPARE_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_OUT)/spare_function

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
                  SPARE_HOLD_CELL=sg13g2_dlygate4sd1_1 SPARE_HOLD_MARGIN=0.18 \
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

# GDS and hand-off views by the frozen design's rules. The equivalence runs
# take the synthesis hints of release 1.2, whose netlist is the reference.
spare-gds: $(SPARE_ODB) $(SPARE_DESIGN)
	rm -rf $(SPARE_DIR)/results/1_synth_hints
	cp -r $(ECO_DIR)/results/1_synth_hints $(SPARE_DIR)/results/
	$(MAKE) --no-print-directory gds handoff ECO_SUBMAKE=1 BUILD_DIR=$(SPARE_DIR) FINAL_ODB=$(SPARE_ODB) \
	  RTL_FILES="$(SPARE_RTL_FILES)"

# Nets that the router rewired besides those that the stage routed, and a
# start layout without its NETS section, which must stop the count
spare-rerouted:
	python3 scripts/rerouted_nets.py --start $(SPARE_START)/6_final.def --def $(SPARE_DIR)/results/6_final.def \
	  --routed $(SPARE_DIR)/reports/8_1_spare_cells.nets.txt --report $(SPARE_DIR)/reports/8_2_rerouted_nets.rpt
	@sed -n '2,6p' $(SPARE_DIR)/reports/8_2_rerouted_nets.rpt

test-spare-rerouted:
	@mkdir -p $(CHECKS_DIR); log=$(CHECKS_DIR)/test-rerouted_nets.log; \
	  sed '/^NETS /,/^END NETS/d' $(SPARE_START)/6_final.def > $(CHECKS_DIR)/no_nets.def; \
	  if python3 scripts/rerouted_nets.py --start $(CHECKS_DIR)/no_nets.def --def $(SPARE_DIR)/results/6_final.def \
	    --routed $(SPARE_DIR)/reports/8_1_spare_cells.nets.txt --report $(CHECKS_DIR)/rerouted_bad.rpt > $$log 2>&1; \
	    then cat $$log; echo "rerouted_nets: counted on a layout without nets"; exit 1; fi; \
	  cat $$log; grep -q '^rerouted_nets: cannot run: .*no NETS section' $$log

# Layer digests of the final GDS, to be kept with the release, and the
# digest test on that GDS
SPARE_LAYERS = $(SPARE_DIR)/results/layer_digest.txt

spare-layer-digest:
	$(MAKE) --no-print-directory layer-digest ECO_SUBMAKE=1 BUILD_DIR=$(SPARE_DIR) LAYER_DIGEST=$(SPARE_LAYERS) \
	  LAYER_SOURCE="final GDS of release 1.3, commit $$(git rev-parse --short HEAD)"

test-spare-layer-digest:
	$(MAKE) --no-print-directory test-layer-digest ECO_SUBMAKE=1 BUILD_DIR=$(SPARE_DIR)

# Rebuild check of the release 1.3 layout, which the metal-only change of
# release 1.4 starts from
SPARE_DIGEST      = runs/036_release_1.3_digest.txt
SPARE_FINAL_DEF   = $(SPARE_DIR)/results/6_final.def
SPARE_FINAL_GDS   = $(SPARE_DIR)/results/6_final.gds
SPARE_CHAINS      = $(SPARE_DIR)/results/scan_chains.txt
SPARE_NETLIST     = $(SPARE_DIR)/handoff/$(DESIGN_NAME).v
SPARE_REBUILD_BAD = $(SPARE_DIR)/checks/rebuild_bad
SPARE_VIEWS       = --def $(SPARE_FINAL_DEF) --gds $(SPARE_FINAL_GDS) --netlist $(SPARE_NETLIST) \
                    --chains $(SPARE_CHAINS) --threads $(THREADS)

spare-rebuild-check:
	python3 scripts/rebuild_digest.py $(SPARE_VIEWS) --check $(SPARE_DIGEST)

# A re-dated GDS must pass, a moved spare cell and two swapped flops must not
test-spare-rebuild-check: CHECKS_DIR = $(SPARE_DIR)/checks
test-spare-rebuild-check:
	python3 scripts/rebuild_fault.py --def $(SPARE_FINAL_DEF) --gds $(SPARE_FINAL_GDS) --chains $(SPARE_CHAINS) \
	  --cell 'spare_' --out $(SPARE_REBUILD_BAD)
	python3 scripts/rebuild_digest.py --def $(SPARE_FINAL_DEF) --gds $(SPARE_REBUILD_BAD)/redated.gds \
	  --netlist $(SPARE_NETLIST) --chains $(SPARE_CHAINS) --threads $(THREADS) --check $(SPARE_DIGEST)
	$(call expect_fail,rebuild_digest,python3 scripts/rebuild_digest.py --def $(SPARE_REBUILD_BAD)/moved.def \
	  --gds $(SPARE_FINAL_GDS) --netlist $(SPARE_NETLIST) --chains $(SPARE_REBUILD_BAD)/swapped_chains.txt \
	  --threads $(THREADS) --check $(SPARE_DIGEST))
	@grep -q '^rebuild_digest: FAIL: def, chains differ' $(CHECKS_DIR)/test-rebuild_digest.log || \
	  { echo "rebuild_digest: the moved spare cell and the swapped flops were not both found"; exit 1; }

# Writes the digests from the clean build of the release 1.3 commit, given
# as SPARE_DIR
spare-rebuild-digest:
	test "$(THREADS)" = "$(FROZEN_THREADS)"
	python3 scripts/rebuild_digest.py $(SPARE_VIEWS) --write $(SPARE_DIGEST) \
	  --source "clean build of commit 6703ba0, runs 034"

# The spare cells marked on the whole die
spare-picture:
	$(PYTHON_EXE) scripts/spare_picture.py --start $(SPARE_START)/6_final.def --def $(SPARE_DIR)/results/6_final.def \
	  --lef $(ALL_LEFS) --fill $(FILL_CELLS) --picture $(PICTURE_DIR)/$(DESIGN_NAME)_spare_cells.png

.PHONY: ci-spare-function spare-sources spare-plan spare-cells spare-gds spare-picture spare-rerouted test-spare-rerouted \
        spare-layer-digest test-spare-layer-digest \
        spare-rebuild-check test-spare-rebuild-check spare-rebuild-digest

endif
