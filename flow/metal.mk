# ============================================================================
# metal.mk : release 1.4 metal-only change on the release 1.3 layout
# ============================================================================

ifndef ECO_SUBMAKE

METAL_DIR        = build/$(DESIGN_NAME)_metal
METAL_SRC        = $(METAL_DIR)/src
METAL_PATCHES    = $(sort $(wildcard metal/*.patch))
METAL_DESIGN     = $(METAL_SRC)/design.json
METAL_RTL_FILES  = $(addprefix $(METAL_SRC)/,$(RTL_FILES))
METAL_SYNTH_DIR  = $(METAL_DIR)/synth
METAL_SYNTH      = $(METAL_SYNTH_DIR)/results/1_synth.v
METAL_START      = $(SPARE_DIR)/results

# Release 1.3's sources with the parity count fix and REVISION
$(METAL_DESIGN): $(ECO_PATCHES) $(SPARE_PATCHES) $(METAL_PATCHES) design.json $(RTL_FILES) scripts/eco_sources.py
	python3 scripts/eco_sources.py --patches $(ECO_PATCHES) $(SPARE_PATCHES) $(METAL_PATCHES) --out $(METAL_SRC)

metal-sources: $(METAL_DESIGN)

# Synthesis of the patched RTL by the frozen design's script, the reference
# of sign-off's equivalence. It has a folder of its own, because the layout's
# results carry release 1.2's synthesis hints.
metal-synth: $(METAL_DESIGN)
	$(MAKE) --no-print-directory synth ECO_SUBMAKE=1 BUILD_DIR=$(METAL_SYNTH_DIR) RTL_FILES="$(METAL_RTL_FILES)"

# The patch on release 1.3's netlist against the patched RTL, register by
# register, before any layout. Only the spare flops that the patch leaves
# free have no reference. A copy of the patch with one connection moved must
# fail at the counter bit that it feeds.
METAL_PROOF_DIR = $(METAL_DIR)/patch_proof
METAL_PROOF_RUN = RESULTS_DIR=$(METAL_PROOF_DIR) RTL_FILES="$(METAL_RTL_FILES)" \
                  EQUIV_SPARES=$(abspath $(METAL_FREE_FLOPS)) $(EQUIV_RUN)
METAL_BAD_MOVE  = s/^spare spare_c00_nor2_1 A=metal_count_dn2 B=metal_parity_clear_c00 /spare spare_c00_nor2_1 A=metal_count_dn2 B=metal_parity_change /

metal-patch-proof: $(METAL_DESIGN) metal-patch-check metal-patch-netlist metal-free-flops
	rm -rf $(METAL_PROOF_DIR)/1_synth_hints
	@mkdir -p $(METAL_PROOF_DIR) $(METAL_DIR)/logs
	cp -r $(SPARE_DIR)/results/1_synth_hints $(METAL_PROOF_DIR)/
	$(METAL_PROOF_RUN) $(METAL_PROOF_DIR)/run $(METAL_NETLIST) registers 2>&1 | tee $(METAL_DIR)/logs/8_2_patch_proof.log

test-metal-patch-proof: CHECKS_DIR = $(METAL_DIR)/checks
test-metal-patch-proof: metal-patch-proof
	@mkdir -p $(CHECKS_DIR)
	sed '$(METAL_BAD_MOVE)' $(METAL_PATCH) > $(CHECKS_DIR)/moved.eco
	@! cmp -s $(METAL_PATCH) $(CHECKS_DIR)/moved.eco || { echo "metal proof: the bad patch equals the patch"; exit 1; }
	$(METAL_RUN) apply --patch $(CHECKS_DIR)/moved.eco $(METAL_ARGS) --netlist $(METAL_START_NETLIST) \
	  --output $(CHECKS_DIR)/moved.v
	$(call expect_fail,equivalence,$(METAL_PROOF_RUN) $(CHECKS_DIR)/moved_proof $(CHECKS_DIR)/moved.v registers)
	@grep -qF 'FAIL: register u_core.u_sample_fifo.parity_errors[2]' $(CHECKS_DIR)/test-equivalence.log || \
	  { echo "metal proof: counter bit 2 was not named as differing"; exit 1; }

# The stage on the routed release 1.3 database, on spare cells alone. Its
# own route gives the count of nets that the router disturbs, and the final
# wiring comes from the held-net route, which disturbs none.
METAL_PATCH      = metal/parity_clear.eco
METAL_STAMP      = $(METAL_DIR)/stamps/8_3_metal_change.hash
METAL_CHANGE_ODB = $(METAL_DIR)/results/8_3_metal_change.odb
METAL_HOLD_DIR   = $(METAL_DIR)/hold
METAL_ROUTED_DEF = $(METAL_HOLD_DIR)/spliced.def
METAL_ODB        = $(METAL_DIR)/results/8_4_metal_final.odb
METAL_NETS       = $(METAL_DIR)/reports/8_3_metal_change.nets.txt

$(METAL_STAMP): FORCE flow/metal_change.tcl flow/metal_paths.tcl flow/common.tcl $(METAL_PATCH) \
                $(METAL_START)/6_final.odb $(SDC_FILES) $(SHIFT_SDC_FILES)
	$(call stamp,flow/metal_change.tcl flow/metal_paths.tcl flow/common.tcl $(METAL_PATCH) \
	  $(METAL_START)/6_final.odb $(SDC_FILES) $(SHIFT_SDC_FILES),$(LAYOUT_SETTINGS))

$(METAL_CHANGE_ODB): $(METAL_STAMP)
	@mkdir -p $(METAL_DIR)/results $(METAL_DIR)/reports $(METAL_DIR)/logs
	RESULTS_DIR=$(METAL_DIR)/results REPORTS_DIR=$(METAL_DIR)/reports METAL_PATCH=$(METAL_PATCH) \
	  START_RESULTS=$(METAL_START) $(PNR_CMD) flow/metal_change.tcl 2>&1 | tee $(METAL_DIR)/logs/8_3_metal_change.log
	@test -s $@

$(METAL_ROUTED_DEF): $(METAL_CHANGE_ODB) scripts/hold.mk scripts/def_preroute.py scripts/def_hold_nets.py \
                     scripts/def_hold_release.py scripts/def_splice.py flow/hold_route.tcl flow/hold_check.tcl
	rm -rf $(METAL_HOLD_DIR)
	$(MAKE) --no-print-directory hold-route HOLD_DIR=$(METAL_HOLD_DIR) HOLD_START_DEF=$(METAL_START)/6_final.def \
	  HOLD_AFTER_DEF=$(METAL_DIR)/results/8_3_metal_change.def HOLD_ROUTED_NETS=$(METAL_NETS)
	@test -s $@

$(METAL_ODB): $(METAL_ROUTED_DEF) flow/metal_final.tcl flow/metal_paths.tcl
	RESULTS_DIR=$(METAL_DIR)/results REPORTS_DIR=$(METAL_DIR)/reports METAL_PATCH=$(METAL_PATCH) \
	  METAL_ROUTED_DEF=$(METAL_ROUTED_DEF) $(PNR_CMD) flow/metal_final.tcl 2>&1 | tee $(METAL_DIR)/logs/8_4_metal_final.log
	@test -s $@

metal-change: $(METAL_ODB)

# Nets that the router rewired besides those that the stage routed, in the
# stage's own route and in the held-net route
metal-rerouted: $(METAL_ODB)
	python3 scripts/rerouted_nets.py --start $(METAL_START)/6_final.def --def $(METAL_DIR)/results/8_3_metal_change.def \
	  --routed $(METAL_NETS) --report $(METAL_DIR)/reports/8_3_rerouted_nets.rpt
	python3 scripts/rerouted_nets.py --start $(METAL_START)/6_final.def --def $(METAL_DIR)/results/6_final.def \
	  --routed $(METAL_NETS) --report $(METAL_DIR)/reports/8_4_rerouted_nets.rpt

# GDS and hand-off views by the frozen design's rules. The chains are those
# of release 1.3, and the equivalence runs take the synthesis hints of
# release 1.2, whose netlist the layout still carries.
metal-gds: $(METAL_ODB) $(METAL_DESIGN)
	rm -rf $(METAL_DIR)/results/1_synth_hints
	cp -r $(SPARE_DIR)/results/1_synth_hints $(METAL_DIR)/results/
	cp $(METAL_START)/scan_chains.txt $(METAL_DIR)/results/scan_chains.txt
	$(MAKE) --no-print-directory gds handoff ECO_SUBMAKE=1 BUILD_DIR=$(METAL_DIR) FINAL_ODB=$(METAL_ODB) \
	  RTL_FILES="$(METAL_RTL_FILES)"

# Layer digests of the final GDS against release 1.3's, which list the masks
# that changed and fail on any base layer; the release 1.4 digests; and the
# digest test on this GDS
METAL_LAYERS     = $(METAL_DIR)/results/layer_digest.txt
METAL_LAYER_BASE = runs/034_release_1.3_layers.txt

metal-layer-check:
	$(MAKE) --no-print-directory layer-digest-check ECO_SUBMAKE=1 BUILD_DIR=$(METAL_DIR) LAYER_DIGEST=$(METAL_LAYER_BASE) \
	  LAYER_SCOPE=base 2>&1 | tee $(METAL_DIR)/reports/8_5_layers.rpt; exit $${PIPESTATUS[0]}

metal-layer-digest:
	$(MAKE) --no-print-directory layer-digest ECO_SUBMAKE=1 BUILD_DIR=$(METAL_DIR) LAYER_DIGEST=$(METAL_LAYERS) \
	  LAYER_SOURCE="final GDS of release 1.4, commit $$(git rev-parse --short HEAD)"

test-metal-layer-digest:
	$(MAKE) --no-print-directory test-layer-digest ECO_SUBMAKE=1 BUILD_DIR=$(METAL_DIR)

# The function checks of release 1.4's sources, beside the earlier ones in CI
ci-metal-function: $(METAL_DESIGN)
	signoff run $(METAL_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_OUT)/metal_function


# The nets of the patch by layer over the whole die and in a close-up, with
# the used spare cells, the moved inputs and the free clusters
METAL_PICTURE_RUN = $(PYTHON_EXE) scripts/metal_picture.py --start $(METAL_START)/6_final.def \
                    --def $(METAL_DIR)/results/6_final.def --tech-lef $(TECH_LEF) --lef $(ALL_LEFS) --fill $(FILL_CELLS)

metal-picture:
	$(METAL_PICTURE_RUN) --patch $(METAL_PATCH) --picture $(PICTURE_DIR)/$(DESIGN_NAME)_metal_patch.png

# A copy of the patch with one new net renamed names a net that the DEF
# lacks, and the test patch with an unknown instance names a cell that it
# lacks. Neither may draw a picture.
METAL_PICTURE_BAD = $(CHECKS_DIR)/metal_picture_bad.png
METAL_PICTURE_LOG = $(CHECKS_DIR)/test-metal_picture.log

# patch, text of the line that the stop must print
define expect_metal_picture_stop
	@rm -f $(METAL_PICTURE_BAD)
	@if $(METAL_PICTURE_RUN) --patch $(1) --picture $(METAL_PICTURE_BAD) > $(METAL_PICTURE_LOG) 2>&1; then \
	  cat $(METAL_PICTURE_LOG); echo "metal_picture: drew $(1)"; exit 1; else test $$? = 2 && \
	  grep -qF 'metal_picture: cannot run: $(2)' $(METAL_PICTURE_LOG) && test ! -e $(METAL_PICTURE_BAD) || \
	  { cat $(METAL_PICTURE_LOG); echo "metal_picture: no cannot-run on $(1)"; exit 1; }; fi
	@cat $(METAL_PICTURE_LOG)

endef

test-metal-picture: CHECKS_DIR = $(METAL_DIR)/checks
test-metal-picture:
	@mkdir -p $(CHECKS_DIR)
	sed 's/\bmetal_count_d2\b/metal_count_two/g' $(METAL_PATCH) > $(CHECKS_DIR)/renamed_net.eco
	@test $$(grep -c '\bmetal_count_two\b' $(CHECKS_DIR)/renamed_net.eco) = 2 || \
	  { echo "metal_picture: the copy does not rename the net's driver and load"; exit 1; }
	$(call expect_metal_picture_stop,$(CHECKS_DIR)/renamed_net.eco,net metal_count_two of the patch is not in)
	$(call expect_metal_picture_stop,$(METAL_CASE)/unknown_instance.eco,instance _99999_ of the patch is not in)

# Unit bench of the error counts on the patched sample FIFO and register
# bank, whose FIFO read side is held so that words are lost. The RTL folder
# can be another copy, such as one without a part of the change.
ERROR_COUNT_RTL   ?= $(METAL_SRC)/rtl
ERROR_COUNT_DIR   ?= $(METAL_DIR)/unit/error_count
ERROR_COUNT_FILES  = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                     $(addprefix $(ERROR_COUNT_RTL)/,clock_gate.sv synchronizer.sv sample_fifo.sv register_bank.sv) \
                     tests/unit/error_count/error_count_tb.sv

unit-error-count: $(METAL_DESIGN)
	@mkdir -p $(ERROR_COUNT_DIR)
	printf '%s\n' $(ERROR_COUNT_FILES) > $(ERROR_COUNT_DIR)/files.f
	$(SIM_RUN) --log $(ERROR_COUNT_DIR)/run.log --files $(ERROR_COUNT_DIR)/files.f --top error_count_tb \
	  --define FUNCTIONAL --zero-delay
	@grep -E '^error_count:|^ERROR_COUNT' $(ERROR_COUNT_DIR)/run.log
	@grep -q '^ERROR_COUNT PASS' $(ERROR_COUNT_DIR)/run.log

# The errors and spi runs of the patched bench in the four-state simulator,
# whose logs also hold the RTL's assertions
metal-bench-parity: $(METAL_DESIGN)
	for test in errors spi; do \
	  $(MAKE) --no-print-directory bench-test ECO_SUBMAKE=1 CHECKS_DIR=$(METAL_DIR)/checks RTL_FILES="$(METAL_RTL_FILES)" \
	    BENCH_FILES="$(addprefix $(METAL_SRC)/,$(BENCH_FILES))" BENCH_LIBRARY=$(METAL_SRC)/$(BENCH_LIBRARY) \
	    BENCH_TEST=$$test || exit 1; done

.PHONY: metal-sources metal-synth metal-patch-proof test-metal-patch-proof metal-change metal-rerouted metal-gds \
        metal-layer-check metal-layer-digest test-metal-layer-digest ci-metal-function metal-picture test-metal-picture \
        unit-error-count metal-bench-parity

endif
