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
