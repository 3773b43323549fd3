# ============================================================================
# eco.mk : frozen release 1.1 and the release 1.2 ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Rebuild check of the frozen design
# ----------------------------------------------------------------------------

# The GDS writer stamps the build time into every library and structure
# header, so a rebuild is compared by digests that hold no time stamp
FROZEN_DIGEST  = runs/028_release_1.1_digest.txt
FROZEN_THREADS = 8
REBUILD_VIEWS  = --def $(FINAL_DEF) --gds $(FINAL_GDS) --netlist $(HANDOFF_NETLIST) --threads $(THREADS)

rebuild-check: $(FINAL_GDS) $(HANDOFF_NETLIST)
	python3 scripts/rebuild_digest.py $(REBUILD_VIEWS) --check $(FROZEN_DIGEST)

# Dates alone must not matter, and one cell moved by one site must
test-rebuild-check: $(FINAL_GDS) $(HANDOFF_NETLIST)
	python3 scripts/rebuild_fault.py --def $(FINAL_DEF) --gds $(FINAL_GDS) --out $(CHECKS_DIR)/rebuild_bad
	python3 scripts/rebuild_digest.py --def $(FINAL_DEF) --gds $(CHECKS_DIR)/rebuild_bad/redated.gds \
	  --netlist $(HANDOFF_NETLIST) --threads $(THREADS) --check $(FROZEN_DIGEST)
	$(call expect_fail,rebuild_digest,python3 scripts/rebuild_digest.py --def $(CHECKS_DIR)/rebuild_bad/moved.def \
	  --gds $(FINAL_GDS) --netlist $(HANDOFF_NETLIST) --threads $(THREADS) --check $(FROZEN_DIGEST))
	@grep -q '^rebuild_digest: FAIL: def differ' $(CHECKS_DIR)/test-rebuild_digest.log || \
	  { echo "rebuild_digest: the moved cell was not found in the DEF"; exit 1; }

# Writes the digests from a clean build of the release commit
rebuild-digest: $(FINAL_GDS) $(HANDOFF_NETLIST)
	test "$(THREADS)" = "$(FROZEN_THREADS)"
	python3 scripts/rebuild_digest.py $(REBUILD_VIEWS) --write $(FROZEN_DIGEST) \
	  --source "clean build of commit bcf4cdf, runs 026"

.PHONY: rebuild-check test-rebuild-check rebuild-digest

# ----------------------------------------------------------------------------
# Release 1.2 ECO
# ----------------------------------------------------------------------------

# The ECO starts from the final database of the frozen build and keeps its
# own build folder. The recursive calls that synthesize the patched RTL and
# write its GDS use the frozen design's rules alone.
ifndef ECO_SUBMAKE

FROZEN_DIR      = build/$(DESIGN_NAME)
ECO_DIR         = build/$(DESIGN_NAME)_eco
ECO_SRC         = $(ECO_DIR)/src
ECO_PATCHES     = $(sort $(wildcard eco/*.patch))
ECO_DESIGN      = $(ECO_SRC)/design.json
ECO_RTL_FILES   = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH       = $(ECO_DIR)/results/1_synth.v
ECO_PLAN        = $(ECO_DIR)/results/7_0_eco_plan.txt
ECO_ODB         = $(ECO_DIR)/results/7_1_eco_function.odb
ECO_LIBS        = $(SC_LIB_SLOW) $(IO_LIB_SLOW) $(MACRO_LIBS_SLOW)
ECO_MAX_CELLS   = 200

# Patched copy of the RTL, bench and model
$(ECO_DESIGN): $(ECO_PATCHES) design.json $(RTL_FILES) scripts/eco_sources.py
	python3 scripts/eco_sources.py --patches $(ECO_PATCHES) --out $(ECO_SRC)

eco-sources: $(ECO_DESIGN)

# Synthesis of the patched RTL, with the frozen design's script and settings
eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth ECO_SUBMAKE=1 BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# Cells and connections that the patched synthesis adds to the frozen one
$(ECO_PLAN): eco-synth $(FROZEN_DIR)/results/6_eco.v scripts/eco_plan.py
	python3 scripts/eco_plan.py --old $(FROZEN_DIR)/results/6_eco.v --new $(ECO_SYNTH) --top $(DESIGN_NAME) \
	  --unchecked $(addsuffix .u_cell/c2p,$(SCAN_OUT_PADS)) --liberty $(ECO_LIBS) --max-cells $(ECO_MAX_CELLS) \
	  --plan $@ --report $(ECO_DIR)/reports/7_0_eco_plan.rpt --work $(ECO_DIR)/eco_plan_proof

eco-plan: $(ECO_PLAN)

# The plan's proof must reject one rewire of the read path moved to another
# new net
ECO_CORRUPT = _46150_/A1=_23396_

test-eco-plan-proof: $(ECO_PLAN)
	$(call expect_fail,eco_plan,python3 scripts/eco_plan.py --old $(FROZEN_DIR)/results/6_eco.v --new $(ECO_SYNTH) \
	  --top $(DESIGN_NAME) --unchecked $(addsuffix .u_cell/c2p,$(SCAN_OUT_PADS)) --liberty $(ECO_LIBS) \
	  --rounds 1 --corrupt '$(ECO_CORRUPT)' --plan $(CHECKS_DIR)/eco_corrupt.plan \
	  --report $(CHECKS_DIR)/eco_corrupt.rpt --work $(CHECKS_DIR)/eco_corrupt_proof)
	@grep -q "^eco_plan: FAIL: no plan proved equal .*response_data" $(CHECKS_DIR)/test-eco_plan.log || \
	  { echo "eco_plan: the corrupted read path was not found"; exit 1; }

# The frozen netlist with the plan applied, proved equal to the patched
# synthesis register by register, and the same proof on the plan with the
# corrupted read-path rewire, which must fail
ECO_PLAN_NETLIST = $(ECO_DIR)/results/7_0_eco_plan.v
ECO_PLAN_EQUIV   = $(ECO_DIR)/eco_plan_equiv

eco-plan-equiv: $(ECO_PLAN)
	python3 scripts/eco_patch_netlist.py --old $(FROZEN_DIR)/results/6_eco.v --plan $(ECO_PLAN) --out $(ECO_PLAN_NETLIST)
	$(EQUIV_PLAN_RUN) $(ECO_PLAN_EQUIV) $(ECO_SYNTH) $(ECO_PLAN_NETLIST)

test-eco-plan-equiv: $(ECO_PLAN)
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/eco_patch_netlist.py --old $(FROZEN_DIR)/results/6_eco.v --plan $(ECO_PLAN) \
	  --corrupt '$(ECO_CORRUPT)' --out $(CHECKS_DIR)/eco_corrupt.v
	$(call expect_fail,plan_equiv,$(EQUIV_PLAN_RUN) $(CHECKS_DIR)/eco_corrupt_equiv $(ECO_SYNTH) \
	  $(CHECKS_DIR)/eco_corrupt.v)
	@grep -q '^plan_equiv: FAIL: differs at .*response_data' $(CHECKS_DIR)/test-plan_equiv.log || \
	  { echo "plan_equiv: the corrupted read path was not found"; exit 1; }

# The patch on the routed database of the frozen build. A new register
# further than the reach from its clock leaf's driver gets a clock buffer.
ECO_STAMP          = $(ECO_DIR)/stamps/7_1_eco_function.hash
ECO_CLOCK_REACH_UM = 50
ECO_CLOCK_BUFFER   = sg13g2_buf_8
ECO_SETTINGS       = ECO_CLOCK_REACH_UM=$(ECO_CLOCK_REACH_UM) ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER)

$(ECO_STAMP): FORCE flow/eco_function.tcl flow/common.tcl $(ECO_PLAN) $(FROZEN_DIR)/results/6_final.odb \
              $(FROZEN_DIR)/results/scan_chains.txt $(SDC_FILES) $(SHIFT_SDC_FILES)
	$(call stamp,flow/eco_function.tcl flow/common.tcl $(ECO_PLAN) $(FROZEN_DIR)/results/6_final.odb \
	  $(FROZEN_DIR)/results/scan_chains.txt $(SDC_FILES) $(SHIFT_SDC_FILES),$(LAYOUT_SETTINGS) $(ECO_SETTINGS))

$(ECO_ODB): $(ECO_STAMP)
	@mkdir -p $(ECO_DIR)/results $(ECO_DIR)/reports $(ECO_DIR)/logs
	RESULTS_DIR=$(ECO_DIR)/results REPORTS_DIR=$(ECO_DIR)/reports ECO_PLAN=$(ECO_PLAN) $(ECO_SETTINGS) \
	  FROZEN_RESULTS=$(FROZEN_DIR)/results $(PNR_CMD) flow/eco_function.tcl 2>&1 | tee $(ECO_DIR)/logs/7_1_eco_function.log
	@test -s $@

eco-function: $(ECO_ODB)

# GDS and hand-off views of the ECO layout, by the frozen design's rules
eco-gds: $(ECO_ODB)
	$(MAKE) --no-print-directory gds handoff ECO_SUBMAKE=1 BUILD_DIR=$(ECO_DIR) FINAL_ODB=$(ECO_ODB) \
	  RTL_FILES="$(ECO_RTL_FILES)"

# Rebuild check of the ECO layout, with its scan chains digested as well,
# because a later layout must start from the same DEF and chains
ECO_DIGEST      = runs/032_release_1.2_digest.txt
ECO_FINAL_DEF   = $(ECO_DIR)/results/6_final.def
ECO_FINAL_GDS   = $(ECO_DIR)/results/6_final.gds
ECO_CHAINS      = $(ECO_DIR)/results/scan_chains.txt
ECO_NETLIST     = $(ECO_DIR)/handoff/$(DESIGN_NAME).v
ECO_REBUILD_BAD = $(ECO_DIR)/checks/rebuild_bad
ECO_VIEWS       = --def $(ECO_FINAL_DEF) --gds $(ECO_FINAL_GDS) --netlist $(ECO_NETLIST) --chains $(ECO_CHAINS) \
                  --threads $(THREADS)

eco-rebuild-check:
	python3 scripts/rebuild_digest.py $(ECO_VIEWS) --check $(ECO_DIGEST)

# A re-dated GDS must pass, a moved cell and two swapped flops must not
test-eco-rebuild-check: CHECKS_DIR = $(ECO_DIR)/checks
test-eco-rebuild-check:
	python3 scripts/rebuild_fault.py --def $(ECO_FINAL_DEF) --gds $(ECO_FINAL_GDS) --chains $(ECO_CHAINS) \
	  --out $(ECO_REBUILD_BAD)
	python3 scripts/rebuild_digest.py --def $(ECO_FINAL_DEF) --gds $(ECO_REBUILD_BAD)/redated.gds \
	  --netlist $(ECO_NETLIST) --chains $(ECO_CHAINS) --threads $(THREADS) --check $(ECO_DIGEST)
	$(call expect_fail,rebuild_digest,python3 scripts/rebuild_digest.py --def $(ECO_REBUILD_BAD)/moved.def \
	  --gds $(ECO_FINAL_GDS) --netlist $(ECO_NETLIST) --chains $(ECO_REBUILD_BAD)/swapped_chains.txt \
	  --threads $(THREADS) --check $(ECO_DIGEST))
	@grep -q '^rebuild_digest: FAIL: def, chains differ' $(CHECKS_DIR)/test-rebuild_digest.log || \
	  { echo "rebuild_digest: the moved cell and the swapped flops were not both found"; exit 1; }

# Writes the digests from the clean build of the release 1.2 commit, given
# as ECO_DIR
eco-rebuild-digest:
	test "$(THREADS)" = "$(FROZEN_THREADS)"
	python3 scripts/rebuild_digest.py $(ECO_VIEWS) --write $(ECO_DIGEST) \
	  --source "clean build of commit 6eb1588, runs 030"

# Close-up of the added cells on the ECO layout
eco-picture:
	$(PYTHON_EXE) scripts/eco_picture.py --start $(FROZEN_DIR)/results/6_final.def --def $(ECO_DIR)/results/6_final.def \
	  --lef $(ALL_LEFS) --fill $(FILL_CELLS) --picture $(PICTURE_DIR)/$(DESIGN_NAME)_eco_cells.png

# The plan must refuse a patch that drops a frozen register, and the copy
# must stop on a patch that does not apply
ECO_BAD = tests/cases/eco_bad

test-eco-plan:
	$(call expect_fail,eco_plan,python3 scripts/eco_plan.py --old $(ECO_BAD)/frozen.v --new $(ECO_BAD)/patched.v \
	  --top $(DESIGN_NAME) --liberty $(ECO_LIBS) --plan $(CHECKS_DIR)/eco_bad.plan \
	  --report $(CHECKS_DIR)/eco_bad.rpt --work $(CHECKS_DIR)/eco_bad_proof)
	@grep -q '^eco_plan: FAIL: registers of the frozen netlist removed' $(CHECKS_DIR)/test-eco_plan.log || \
	  { echo "eco_plan: the removed register was not named"; exit 1; }

test-eco-sources:
	@mkdir -p $(CHECKS_DIR); log=$(CHECKS_DIR)/test-eco_sources.log; \
	  if python3 scripts/eco_sources.py --patches $(ECO_BAD)/stale.patch --out $(CHECKS_DIR)/eco_stale > $$log 2>&1; \
	    then cat $$log; echo "eco_sources: a stale patch applied"; exit 1; fi; \
	  cat $$log; grep -q '^eco_sources: cannot run: .*stale.patch does not apply' $$log

# The proofs and their bad cases on the patched RTL, with the harnesses that
# the patches bring, and a writer without the frame term, which must fail
ECO_FORMAL_DIR = $(ECO_SRC)/tests/formal
ECO_PROOFS     = formal-window-enable test-formal-window-enable formal-capture-writer test-formal-capture-writer \
                 formal-capture-mask test-formal-capture-mask formal-core-gate test-formal-core-gate

eco-formal: $(ECO_DESIGN)
	@failed=""; for proof in $(ECO_PROOFS); do \
	  $(MAKE) --no-print-directory $$proof FORMAL_RTL_DIR=$(ECO_SRC)/rtl CHECKS_DIR=$(ECO_DIR)/checks_formal \
	    FORMAL_SBY=$(ECO_FORMAL_DIR)/window_enable/window_enable.sby \
	    CAPTURE_SBY=$(ECO_FORMAL_DIR)/capture_writer/capture_writer.sby \
	    CAPTURE_MASK_SBY=$(ECO_FORMAL_DIR)/capture_mask/capture_mask.sby \
	    CORE_GATE_SBY=$(ECO_FORMAL_DIR)/core_gate/core_gate.sby || failed="$$failed $$proof"; done; \
	  $(MAKE) --no-print-directory test-formal-capture-writer FORMAL_RTL_DIR=$(ECO_SRC)/rtl \
	    CHECKS_DIR=$(ECO_DIR)/checks_formal_error CAPTURE_SBY=$(ECO_FORMAL_DIR)/capture_writer/capture_writer.sby \
	    CAPTURE_BAD_PATCH=tests/cases/capture_error_bad/capture_writer.patch || failed="$$failed error-term"; \
	  if [ -n "$$failed" ]; then echo "eco-formal: failed:$$failed"; exit 1; fi

# The function checks of the patched sources, beside the frozen ones in CI
ECO_SIGNOFF_CONFIG = signoff/clampa_eco.toml

ci-eco-function: $(ECO_DESIGN)
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_OUT)/eco_function

.PHONY: eco-sources eco-synth eco-plan eco-function eco-gds eco-picture test-eco-plan test-eco-sources ci-eco-function \
        eco-formal test-eco-plan-proof eco-plan-equiv test-eco-plan-equiv eco-rebuild-check test-eco-rebuild-check \
        eco-rebuild-digest

endif

# ----------------------------------------------------------------------------
# Layer digests
# ----------------------------------------------------------------------------

# One digest for each layer of the final GDS of BUILD_DIR, written to or
# checked against LAYER_DIGEST. With LAYER_SCOPE=base the check fails only on
# a layer below Metal1, all of which a metal-only change must keep.
LAYER_DIGEST     ?=
LAYER_SCOPE      ?= all
LAYER_SOURCE     ?= final GDS of $(BUILD_DIR)
LAYER_PROPERTIES  = $(KIT_KLAYOUT)/tech/sg13g2.lyp
LAYER_RUN         = $(PYTHON_EXE) scripts/layer_digest.py --layer-properties $(LAYER_PROPERTIES) --threads $(THREADS)
LAYER_TEST_DIR    = $(BUILD_DIR)/checks/layer_digest

layer-digest:
	@test -n "$(LAYER_DIGEST)" || { echo "layer_digest: cannot run: no LAYER_DIGEST file given"; exit 2; }
	$(LAYER_RUN) --gds $(FINAL_GDS) --write $(LAYER_DIGEST) --source "$(LAYER_SOURCE)"

layer-digest-check:
	@test -n "$(LAYER_DIGEST)" || { echo "layer_digest: cannot run: no LAYER_DIGEST file given"; exit 2; }
	@case "$(LAYER_SCOPE)" in all|base) ;; *) echo "layer_digest: cannot run: LAYER_SCOPE is all or base"; exit 2;; esac
	$(LAYER_RUN) --gds $(FINAL_GDS) --check $(LAYER_DIGEST) $(if $(filter base,$(LAYER_SCOPE)),--base-only)

# The GDS must match its own digests. A copy with a square added on Metal2
# must differ on Metal2 alone and still pass on the base layers, and one with
# a square added on Activ must fail there. Both copies also have renamed
# cells and a hundred flattened instances.
test-layer-digest: CHECKS_DIR = $(BUILD_DIR)/checks
test-layer-digest:
	@mkdir -p $(LAYER_TEST_DIR)
	$(LAYER_RUN) --gds $(FINAL_GDS) --write $(LAYER_TEST_DIR)/reference.txt --source "$(LAYER_SOURCE)"
	$(LAYER_RUN) --gds $(FINAL_GDS) --check $(LAYER_TEST_DIR)/reference.txt
	$(PYTHON_EXE) scripts/layer_fault.py --gds $(FINAL_GDS) --add 10/0 --out $(LAYER_TEST_DIR)/metal2.gds
	$(PYTHON_EXE) scripts/layer_fault.py --gds $(FINAL_GDS) --add 1/0 --out $(LAYER_TEST_DIR)/activ.gds
	$(call expect_fail,layer_digest,$(LAYER_RUN) --gds $(LAYER_TEST_DIR)/metal2.gds \
	  --check $(LAYER_TEST_DIR)/reference.txt)
	@grep -q '^layer_digest: FAIL: 1 of [0-9]* layers differ from .*: Metal2.drawing 10/0$$' \
	  $(CHECKS_DIR)/test-layer_digest.log || { echo "layer_digest: Metal2 was not found as the one change"; exit 1; }
	$(LAYER_RUN) --gds $(LAYER_TEST_DIR)/metal2.gds --check $(LAYER_TEST_DIR)/reference.txt --base-only
	$(call expect_fail,layer_digest,$(LAYER_RUN) --gds $(LAYER_TEST_DIR)/activ.gds \
	  --check $(LAYER_TEST_DIR)/reference.txt --base-only)
	@grep -q '^layer_digest: FAIL: 1 of [0-9]* base layers differ from .*: Activ.drawing 1/0$$' \
	  $(CHECKS_DIR)/test-layer_digest.log || { echo "layer_digest: Activ was not found as the one change"; exit 1; }

.PHONY: layer-digest layer-digest-check test-layer-digest
