# ============================================================================
# metal.mk : check, netlist and lists of the spare-cell metal patch
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

METAL_PATCH         ?= metal/parity_clear.eco
METAL_START_DEF     ?= $(SPARE_DIR)/results/6_final.def
METAL_START_NETLIST ?= $(SPARE_DIR)/results/8_spare.v
METAL_PLAN          ?= $(SPARE_PLAN)
METAL_FANOUT         = 8

# Release 1.4's files; the layout stage writes the DEF
METAL_NETLIST       ?= $(METAL_DIR)/results/8_metal_patch.v
METAL_LIST          ?= $(METAL_DIR)/reports/8_metal_patch.rpt
METAL_FREE_FLOPS    ?= $(METAL_DIR)/results/8_free_spare_flops.txt
METAL_DEF           ?= $(METAL_DIR)/results/6_final.def
METAL_MAP           ?= $(METAL_DIR)/results/spare_map.tsv

METAL_ARGS           = --def $(METAL_START_DEF) --plan $(METAL_PLAN) --lefs $(ALL_LEFS) --fanout-limit $(METAL_FANOUT)
METAL_RUN            = python3 scripts/metal_patch.py

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

metal-patch-check:
	$(METAL_RUN) check --patch $(METAL_PATCH) $(METAL_ARGS)

# Release 1.3's netlist with the patch, the candidate of the equivalence runs
metal-patch-netlist:
	$(METAL_RUN) apply --patch $(METAL_PATCH) $(METAL_ARGS) --netlist $(METAL_START_NETLIST) --output $(METAL_NETLIST)

metal-patch-list:
	$(METAL_RUN) list --patch $(METAL_PATCH) $(METAL_ARGS) --output $(METAL_LIST)
	@cat $(METAL_LIST)

# Spare flops that the register equivalence may leave without a reference
metal-free-flops:
	$(METAL_RUN) free-flops --patch $(METAL_PATCH) $(METAL_ARGS) --output $(METAL_FREE_FLOPS)

# ----------------------------------------------------------------------------
# Spare check and map of the patched layout
# ----------------------------------------------------------------------------

metal-spare-check:
	python3 scripts/spare_check.py --def $(METAL_DEF) --chains $(SPARE_CHAINS) --plan $(SPARE_PLAN) $(SPARE_ARGS) \
	  --patch $(METAL_PATCH)

metal-spare-map:
	python3 scripts/spare_map.py --def $(METAL_DEF) --chains $(SPARE_CHAINS) --lefs $(ALL_LEFS) \
	  --units $(SPARE_UNITS) --open-fractions $(SPARE_OPEN) --plan-report $(SPARE_PLAN_RPT) --patch $(METAL_PATCH) \
	  --output $(METAL_MAP)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

METAL_CASE      = tests/cases/metal_patch
METAL_CASE_BAD  = $(CHECKS_DIR)/metal_patch_bad
METAL_CASE_LOG  = $(CHECKS_DIR)/test-metal_patch.log

# command, text of the line that the failure must print
define expect_metal_line
	$(call expect_fail,metal_patch,$(1))
	@grep -qF $(2) $(METAL_CASE_LOG) || { echo "metal_patch: missed the expected line"; exit 1; }

endef

# patch of the cases, text of the expected line
metal_case = $(call expect_metal_line,$(METAL_RUN) check $(METAL_ARGS) --patch $(METAL_CASE)/$(1).eco,'FAIL: $(2)')

# One nand2 of c12 driving a new net into one existing input passes and
# leaves every spare flop free, a patch using flop 0 of c12 leaves it out of
# the free list, then every bad patch fails with its own line. The release 1.3 netlist with the
# nand2 renamed, and with the moved input taken out, must stop the netlist.
# A missing patch and a start DEF without nets cannot run.
test-metal-patch:
	@mkdir -p $(METAL_CASE_BAD)
	$(METAL_RUN) check $(METAL_ARGS) --patch $(METAL_CASE)/good.eco
	$(METAL_RUN) apply $(METAL_ARGS) --patch $(METAL_CASE)/good.eco --netlist $(METAL_START_NETLIST) \
	  --output $(METAL_CASE_BAD)/good.v
	grep -q '^ wire metal_test_inverse;' $(METAL_CASE_BAD)/good.v
	grep -q '^ *\.Y(metal_test_inverse));' $(METAL_CASE_BAD)/good.v
	$(METAL_RUN) list $(METAL_ARGS) --patch $(METAL_CASE)/good.eco --output $(METAL_CASE_BAD)/good.rpt
	$(METAL_RUN) free-flops $(METAL_ARGS) --patch $(METAL_CASE)/good.eco --output $(METAL_CASE_BAD)/free_flops.txt
	test $$(grep -vc '^#' $(METAL_CASE_BAD)/free_flops.txt) = $$(grep -c ' sg13g2_sdfrbpq_' $(METAL_PLAN))
	$(METAL_RUN) free-flops $(METAL_ARGS) --patch $(METAL_CASE)/flop.eco --output $(METAL_CASE_BAD)/free_flops_used.txt
	! grep -q ' spare_c12_flop_0 ' $(METAL_CASE_BAD)/free_flops_used.txt
	test $$(( $$(grep -vc '^#' $(METAL_CASE_BAD)/free_flops_used.txt) + 1 )) = $$(grep -c ' sg13g2_sdfrbpq_' $(METAL_PLAN))
	$(call metal_case,input_floating,line 2: used spare spare_c12_nand2_0 does not list B)
	$(call metal_case,tie_other,line 2: spare_c12_nand2_0 B is on tie net spare_c13_hi of spare_c13_tiehi)
	$(call metal_case,unknown_pin,line 3: _46216_ (sg13g2_a21oi_1) has no pin C)
	$(call metal_case,unknown_instance,line 3: unknown instance _99999_)
	$(call metal_case,not_spare,line 2: _46216_ (sg13g2_a21oi_1) is not a spare cell of the plan)
	$(call metal_case,pin_on_spare,line 3: spare_c12_nor2_0 is a spare cell)
	$(call metal_case,pin_output,line 3: _46216_ Y is an output pin)
	$(call metal_case,no_driver,new net metal_test_open has no driver)
	$(call metal_case,two_drivers,net _02315_ has 2 drivers after the patch)
	$(call metal_case,net_name,line 2: new net test_inverse is not named metal_*)
	$(call metal_case,master,line 2: spare_c12_tielo_0 is a sg13g2_tielo)
	$(call metal_case,fanout,net net2025 has 9 loads after the patch (limit 8))
	$(call metal_case,unparsed,line 2: unparsed line)
	sed 's/^ sg13g2_nand2_2 spare_c12_nand2_0 (/ sg13g2_nand2_2 spare_c12_nand2_x (/' $(METAL_START_NETLIST) \
	  > $(METAL_CASE_BAD)/renamed.v
	$(call expect_metal_line,$(METAL_RUN) apply $(METAL_ARGS) --patch $(METAL_CASE)/good.eco \
	  --netlist $(METAL_CASE_BAD)/renamed.v --output $(METAL_CASE_BAD)/renamed_patched.v, \
	  'FAIL: instance spare_c12_nand2_0 not found in')
	sed 's/^\( sg13g2_a21oi_1 _46216_ (\)\.A1(_02315_),/\1/' $(METAL_START_NETLIST) > $(METAL_CASE_BAD)/no_pin.v
	$(call expect_metal_line,$(METAL_RUN) apply $(METAL_ARGS) --patch $(METAL_CASE)/good.eco \
	  --netlist $(METAL_CASE_BAD)/no_pin.v --output $(METAL_CASE_BAD)/no_pin_patched.v, \
	  'FAIL: pin _46216_ A1 not found in')
	@if $(METAL_RUN) check $(METAL_ARGS) --patch $(METAL_CASE)/missing.eco > $(METAL_CASE_LOG); then \
	  echo "metal_patch: passed a missing patch"; exit 1; else test $$? = 2 && \
	  grep -q '^metal_patch: cannot run: .*patch missing' $(METAL_CASE_LOG) || \
	  { cat $(METAL_CASE_LOG); echo "metal_patch: no cannot-run on a missing patch"; exit 1; }; fi
	sed '/^NETS /,/^END NETS/d' $(METAL_START_DEF) > $(METAL_CASE_BAD)/no_nets.def
	@if $(METAL_RUN) check --def $(METAL_CASE_BAD)/no_nets.def --plan $(METAL_PLAN) --lefs $(ALL_LEFS) \
	  --patch $(METAL_CASE)/good.eco > $(METAL_CASE_LOG); then echo "metal_patch: passed a DEF without nets"; exit 1; \
	  else test $$? = 2 && \
	  grep -q '^metal_patch: cannot run: .*no NETS section' $(METAL_CASE_LOG) || \
	  { cat $(METAL_CASE_LOG); echo "metal_patch: no cannot-run on a DEF without nets"; exit 1; }; fi

# The test patch put into a copy of the release 1.3 DEF passes the spare
# check and is marked used in the map; the copy with the nand2's first input floating, the copy with its
# tie taken from another cluster and the unpatched DEF fail
METAL_FAULT_DIR = $(CHECKS_DIR)/metal_spare_bad
METAL_SPARE_RUN = python3 scripts/spare_check.py --chains $(SPARE_CHAINS) --plan $(SPARE_PLAN) $(SPARE_ARGS) \
                  --patch $(METAL_CASE)/good.eco
METAL_FAULTS    = input_floating tie_other

test-metal-spare-check:
	python3 scripts/metal_fault.py $(METAL_ARGS) --patch $(METAL_CASE)/good.eco --out $(METAL_FAULT_DIR)
	$(METAL_SPARE_RUN) --def $(METAL_FAULT_DIR)/patched.def
	python3 scripts/spare_map.py --def $(METAL_FAULT_DIR)/patched.def --chains $(SPARE_CHAINS) --lefs $(ALL_LEFS) \
	  --units $(SPARE_UNITS) --open-fractions $(SPARE_OPEN) --patch $(METAL_CASE)/good.eco \
	  --output $(METAL_FAULT_DIR)/spare_map.tsv
	awk -F'\t' '$$4 == "spare_c12_nand2_0" && $$NF == "used A=_02315_ B=spare_c12_hi Y=metal_test_inverse"' \
	  $(METAL_FAULT_DIR)/spare_map.tsv | grep -q .
	$(foreach fault,$(METAL_FAULTS),$(call expect_spare_line,$(METAL_SPARE_RUN) --def $(METAL_FAULT_DIR)/$(fault).def, \
	  -f $(METAL_FAULT_DIR)/$(fault).expect))
	$(call expect_spare_line,$(METAL_SPARE_RUN) --def $(METAL_START_DEF),'used spare spare_c12_nand2_0 output Y is unconnected')

.PHONY: metal-patch-check metal-patch-netlist metal-patch-list metal-free-flops metal-spare-check metal-spare-map \
        test-metal-patch test-metal-spare-check
