# ============================================================================
# Makefile : chip flow from RTL to placement
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := place

include flow/settings.mk
include tools/tools.mk
include scripts/checks.mk
include scripts/pictures.mk

THREADS       ?= 8
BUILD_DIR     ?= build/$(DESIGN_NAME)

export THREADS
export RESULTS_DIR  = $(BUILD_DIR)/results
export REPORTS_DIR  = $(BUILD_DIR)/reports
LOG_DIR             = $(BUILD_DIR)/logs
STAMP_DIR           = $(BUILD_DIR)/stamps

# Sources and constraints come from the design description, read once
DESIGN_FIELD  = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES    := $(call DESIGN_FIELD,["files"])
endif
ifeq ($(origin SDC_FILES),undefined)
SDC_FILES    := $(call DESIGN_FIELD,["flow"]["sdc"])
endif
export RTL_FILES SDC_FILES

# The shift mode's constraints, which hold repair reads after the tree
SHIFT_SDC_FILES ?= constraints/clampa_shift.sdc
export SHIFT_SDC_FILES

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds a hash of a stage's input files and settings. It is rewritten
# only when the hash changes, so a stage reruns on new content and never on
# a new date alone.
SETTING_NAMES := $(shell sed -n 's/^export \([A-Z0-9_]*\) .*/\1/p' flow/settings.mk)
settings_of    = $(foreach name,$(filter $(1),$(SETTING_NAMES)),$(name)=$($(name)))

define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; { printf '%s\n' $(foreach value,$(2),'$(value)'); sha256sum $(1); } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

SYNTH_SETTINGS  = $(call settings_of,%) $(SYNTH_VERSION) $(RTL_FILES) $(SDC_FILES)
LAYOUT_SETTINGS = $(call settings_of,%) $(PNR_VERSION) $(PNR_SETTINGS) $(SDC_FILES) $(STAGE_SETTINGS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_NETLIST = $(RESULTS_DIR)/1_synth.v

$(STAMP_DIR)/1_synth.hash: FORCE $(SYNTH_SCRIPT) $(RTL_FILES) $(SDC_FILES)
	$(call stamp,$(SYNTH_SCRIPT) $(RTL_FILES) $(SDC_FILES),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(STAMP_DIR)/1_synth.hash
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	$(SYNTH_CMD) 2>&1 | tee $(LOG_DIR)/1_synth.log
	@cat $(REPORTS_DIR)/synth_counts.rpt

# ----------------------------------------------------------------------------
# Floorplan, scan swap, power grid, placement and scan stitch
# ----------------------------------------------------------------------------

# Settings that only a level other than release 1.1 sets, such as the
# grade's spare clusters, which stand between global placement and scan
# stitch there
STAGE_SETTINGS ?=
STITCH_START   ?= 3_1_global_place

# stage name, script, previous result
define layout_stage
$(STAMP_DIR)/$(1).hash: FORCE flow/$(2).tcl flow/common.tcl $(3) $(SDC_FILES) $(SHIFT_SDC_FILES)
	$$(call stamp,flow/$(2).tcl flow/common.tcl $(3) $(SDC_FILES) $(SHIFT_SDC_FILES),$$(LAYOUT_SETTINGS))

$(RESULTS_DIR)/$(1).odb: $(STAMP_DIR)/$(1).hash
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	NETLIST=$(SYNTH_NETLIST) PREVIOUS=$(basename $(notdir $(3))) \
	  $(PNR_CMD) flow/$(2).tcl 2>&1 | tee $(LOG_DIR)/$(1).log
endef

$(eval $(call layout_stage,2_1_floorplan,floorplan,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,2_2_scan_swap,scan_swap,$(RESULTS_DIR)/2_1_floorplan.odb))
$(eval $(call layout_stage,2_3_power_grid,power_grid,$(RESULTS_DIR)/2_2_scan_swap.odb))
$(eval $(call layout_stage,3_1_global_place,place,$(RESULTS_DIR)/2_3_power_grid.odb))
$(eval $(call layout_stage,3_1_spare_clusters,spare_clusters,$(RESULTS_DIR)/3_1_global_place.odb))
$(eval $(call layout_stage,3_2_scan_stitch,scan_stitch,$(RESULTS_DIR)/$(STITCH_START).odb))
$(eval $(call layout_stage,3_3_detail_place,detail_place,$(RESULTS_DIR)/3_2_scan_stitch.odb))
$(eval $(call layout_stage,4_1_cts,cts,$(RESULTS_DIR)/3_3_detail_place.odb))
$(eval $(call layout_stage,4_2_shift_hold,shift_hold,$(RESULTS_DIR)/4_1_cts.odb))
$(eval $(call layout_stage,5_1_global_route,global_route,$(RESULTS_DIR)/4_2_shift_hold.odb))
$(eval $(call layout_stage,5_2_detail_route,detail_route,$(RESULTS_DIR)/5_1_global_route.odb))
$(eval $(call layout_stage,6_1_eco,eco,$(RESULTS_DIR)/5_2_detail_route.odb))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

FINAL_DEF   = $(RESULTS_DIR)/6_final.def
MERGED_GDS  = $(RESULTS_DIR)/6_1_merged.gds
SEALED_GDS  = $(RESULTS_DIR)/6_2_sealed.gds
FINAL_GDS   = $(RESULTS_DIR)/6_final.gds

KLAYOUT     ?= klayout
KIT_KLAYOUT  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS  = $(KIT_KLAYOUT)/tech/scripts

# The ECO stage writes the final DEF beside its database
FINAL_ODB  ?= $(RESULTS_DIR)/6_1_eco.odb

$(FINAL_DEF): $(FINAL_ODB)
	@test -s $@

$(MERGED_GDS): $(FINAL_DEF) flow/gds_merge.py
	DEF_FILE=$(FINAL_DEF) GDS_FILE=$@ LEF_FILES="$(TECH_LEF) $(SC_LEF) $(IO_LEF) $(BONDPAD_LEF) $(MACRO_LEFS)" \
	  $(KLAYOUT) -b -r flow/gds_merge.py 2>&1 | grep -v '^Warning: No mapping' | tee $(LOG_DIR)/6_1_merge.log
	@test -s $@

# The kit's seal ring cell takes the die's height as its width
$(SEALED_GDS): $(MERGED_GDS)
	read -r width height < <(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit}' $(FINAL_DEF)); \
	  PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
	    -rd width=$$height -rd height=$$width -rd input=$< -rd output=$@ 2>&1 | tee $(LOG_DIR)/6_2_seal.log
	@test -s $@

$(FINAL_GDS): $(SEALED_GDS) flow/gds_fill.py
	GDS_INPUT=$< GDS_FILE=$@ THREADS=$(THREADS) $(KLAYOUT) -b -r flow/gds_fill.py 2>&1 | tee $(LOG_DIR)/6_3_fill.log
	@test -s $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

include flow/handoff.mk
include flow/eco.mk
include flow/spare.mk
include scripts/spare.mk
include scripts/metal.mk
include scripts/hold.mk
include scripts/trace.mk
include flow/metal.mk
include flow/grade.mk
include flow/part133.mk
include scripts/unit.mk

# ----------------------------------------------------------------------------
# Checks, picture and equivalence
# ----------------------------------------------------------------------------

PLACED_DEF      = $(RESULTS_DIR)/3_3_detail_place.def
SCAN_CHAINS_TXT = $(RESULTS_DIR)/scan_chains.txt
CHECKED_STAGES  = 2_1_floorplan 2_2_scan_swap 2_3_power_grid 3_1_global_place \
                  3_2_scan_stitch 3_3_detail_place

check-reports: $(RESULTS_DIR)/3_3_detail_place.odb
	python3 scripts/check_flow_reports.py $(REPORTS_DIR) $(CHECKED_STAGES)

check-floorplan: $(RESULTS_DIR)/3_3_detail_place.odb
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --chains $(SCAN_CHAINS_TXT) \
	  --settings flow/settings.mk --lef $(TECH_LEF) $(SC_LEF) $(IO_LEF) $(BONDPAD_LEF) $(MACRO_LEFS)

# The checker must reject a placement that misses its targets
test-check-floorplan:
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	  --chains tests/cases/floorplan_bad/scan_chains.txt --settings tests/cases/floorplan_bad/settings.mk \
	  --lef $(TECH_LEF) $(SC_LEF) $(IO_LEF) $(BONDPAD_LEF) $(MACRO_LEFS)

equiv: $(RESULTS_DIR)/3_3_detail_place.odb
	$(EQUIV_RUN) $(BUILD_DIR)/equiv $(RESULTS_DIR)/3_place.v 2>&1 | tee $(LOG_DIR)/equiv.log

# Power after the clock tree, with parasitics estimated from the placement,
# which judges a change to the gating or the tree before routing
TREE_NETLIST = $(RESULTS_DIR)/4_cts.v

$(TREE_NETLIST): $(RESULTS_DIR)/4_2_shift_hold.odb scripts/tree_netlist.tcl
	$(PNR_CMD) scripts/tree_netlist.tcl > $(LOG_DIR)/4_cts_netlist.log 2>&1
	@test -s $@

# The power check fails while a ratio misses its target, so its verdict is
# printed and the table is still written; the table fails on missing reports
TREE_CHECKS = CHECK_NETLIST=$(TREE_NETLIST) CHECK_DEF=$(RESULTS_DIR)/4_2_shift_hold.def CHECK_SPEF= \
              CHECKS_DIR=$(BUILD_DIR)/checks_tree

power-tree: $(TREE_NETLIST)
	rm -rf $(BUILD_DIR)/checks_tree/power
	-$(MAKE) --no-print-directory check-power $(TREE_CHECKS)
	$(MAKE) --no-print-directory power-table $(TREE_CHECKS) POWER_TABLE=$(BUILD_DIR)/checks_tree/power_table.rst

# Wire length and power of the sample path's nets on the same run
sample-path-wires:
	python3 scripts/sample_path_wires.py --netlist $(TREE_NETLIST) --def $(RESULTS_DIR)/4_2_shift_hold.def \
	  --lef $(ALL_LEFS) --liberty $(CHECK_LIBS) --constants test_mode=0 scan_en=0 --workloads $(WORKLOADS) \
	  --reports $(BUILD_DIR)/checks_tree/power

# The hand-off netlist against the RTL, with every register compared as well
equiv-final: $(HANDOFF_NETLIST)
	$(EQUIV_RUN) $(BUILD_DIR)/equiv_final $(HANDOFF_NETLIST) registers 2>&1 | tee $(LOG_DIR)/equiv_final.log

# The same run must reject a copy of that netlist with one gate of a filter
# multiplier swapped for its dual. The gate is chosen from the netlist alone,
# among those whose fault netlist_fault.py shows to change the word from the
# reset state, and the run is pinned to FAULT_THREADS threads and its own
# budget, so that it does not follow the machine's THREADS. Each run starts
# from an empty FAULT_DIR.
FAULT_REGISTER  = u_core.u_sample_capture.us_cycle[3]
FAULT_WORD      = u_core.u_sample_capture.us_cycle
FAULT_DIR       = $(BUILD_DIR)/equiv_final_bad
FAULT_THREADS   = 4
FAULT_BUDGET    = 1800

test-equiv-final: $(HANDOFF_NETLIST)
	rm -rf $(FAULT_DIR)
	@mkdir -p $(FAULT_DIR)
	python3 scripts/netlist_fault.py --netlist $(HANDOFF_NETLIST) --liberty $(SC_LIB_SLOW) \
	  --register '$(FAULT_REGISTER)' -o $(FAULT_DIR)/$(DESIGN_NAME).v
	$(call expect_fail,equivalence,THREADS=$(FAULT_THREADS) EQUIV_BUDGET=$(FAULT_BUDGET) \
	  $(EQUIV_RUN) $(FAULT_DIR)/run $(FAULT_DIR)/$(DESIGN_NAME).v registers)
	@grep -qF 'FAIL: register $(FAULT_WORD)[' $(CHECKS_DIR)/test-equivalence.log || \
	  { echo "equivalence: no register of $(FAULT_WORD) named as differing"; exit 1; }

# ----------------------------------------------------------------------------
# Own measures of the final layout
# ----------------------------------------------------------------------------

MEASURE_CORNERS = slow fast
PORT_CLOCKS     = $(foreach corner,$(MEASURE_CORNERS),$(REPORTS_DIR)/8_port_clocks_$(corner).rpt)
ALL_LEFS        = $(TECH_LEF) $(SC_LEF) $(IO_LEF) $(BONDPAD_LEF) $(MACRO_LEFS)

$(REPORTS_DIR)/8_port_clocks_%.rpt: $(HANDOFF_DIR)/$(DESIGN_NAME).spef scripts/port_clocks.tcl scripts/final_layout.tcl
	CORNER=$* PORT_CLOCKS_REPORT=$@ $(PNR_CMD) scripts/port_clocks.tcl 2>&1 | tee $(LOG_DIR)/8_port_clocks_$*.log
	@test -s $@

# Buffers, gates, levels and insertion of each clock at the slow corner
CLOCK_TREE_REPORT = $(REPORTS_DIR)/8_clock_tree_slow.rpt

clock-tree-report:
	CORNER=slow CLOCK_TREE_REPORT=$(CLOCK_TREE_REPORT) $(PNR_CMD) scripts/clock_tree_report.tcl \
	  > $(LOG_DIR)/8_clock_tree_slow.log 2>&1
	@grep -q '^# end' $(CLOCK_TREE_REPORT)
	@cat $(CLOCK_TREE_REPORT)

measure-layout: $(PORT_CLOCKS)
	python3 scripts/measure_layout.py --def $(FINAL_DEF) --lef $(ALL_LEFS) --port-clocks $(PORT_CLOCKS)

# Each measure must reject a bad input
test-measure-layout:
	! python3 scripts/measure_layout.py --checks utilization --def tests/cases/floorplan_bad/placed.def \
	  --lef $(ALL_LEFS)
	! python3 scripts/measure_layout.py --checks wide_spacing --def tests/cases/floorplan_bad/placed.def \
	  --lef $(ALL_LEFS)
	! python3 scripts/measure_layout.py --checks signal_layers --def tests/cases/signal_layers_bad/final.def \
	  --lef $(ALL_LEFS)
	! python3 scripts/measure_layout.py --checks port_clocks --port-clocks tests/cases/measure_bad/port_clocks.rpt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG    = signoff/clampa.toml
SIGNOFF_OUT       ?= build/signoff-full
SIGNOFF_QUICK_OUT ?= build/signoff-quick

# The project's own checks on the final layout: the hand-off netlist, the
# final DEF and its extracted parasitics
FINAL_CHECKS = CHECK_NETLIST=$(HANDOFF_DIR)/$(DESIGN_NAME).v CHECK_DEF=$(FINAL_DEF) \
               CHECK_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME).spef CHECKS_DIR=$(BUILD_DIR)/checks

# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv, and
# SIGNOFF_RELEASE=--release applies the release bars
SIGNOFF_RECORD  ?=
SIGNOFF_RELEASE ?=

# Measures, views and deliverables of the final layout, after sign-off
SIGNOFF_AFTER = measure-layout clock-tree-report handoff-check worst-endpoints ir-map picture final-checks check-bist test-check-bist \
                equiv-final test-equiv-final

# Releases 1.1 to 1.4, as they were made. The RTL's fixes of revision 2
# changed their sources, so their stages and rebuild checks reproduce them
# only at commit c8dc473, and neither make signoff nor CI runs them.

# Release 1.1 alone, from an empty build folder as from a clean checkout
signoff-frozen:
	rm -rf $(BUILD_DIR)
	$(MAKE) --no-print-directory gds handoff
	@failed=""; \
	  signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) || \
	    failed="$$failed signoff"; \
	  for step in $(SIGNOFF_AFTER); do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	  if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# Release 1.2: the release 1.1 database and its rebuild check, the ECO on
# it, the ECO's whole sign-off and the own checks on the ECO layout
ECO_SIGNOFF_OUT ?= build/signoff-eco
ECO_MAKE         = $(MAKE) --no-print-directory ECO_SUBMAKE=1 BUILD_DIR=$(ECO_DIR) FINAL_ODB=$(ECO_ODB) \
                   RTL_FILES="$(ECO_RTL_FILES)" SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)
ECO_CHECKS       = rebuild-check test-rebuild-check test-eco-plan-proof eco-formal eco-picture

signoff-eco:
	rm -rf $(BUILD_DIR) $(ECO_DIR)
	$(MAKE) --no-print-directory gds handoff
	$(MAKE) --no-print-directory eco-gds
	@failed=""; \
	  for step in $(ECO_CHECKS); do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	  signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) || \
	    failed="$$failed signoff"; \
	  for step in $(SIGNOFF_AFTER); do $(ECO_MAKE) $$step || failed="$$failed $$step"; done; \
	  if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# Release 1.3: releases 1.1 and 1.2 rebuilt and checked against their
# digests, the spare cells on the release 1.2 layout, their whole sign-off
# and the own checks on the final layout
SPARE_SIGNOFF_OUT   ?= build/signoff-spare
SPARE_MAKE           = $(MAKE) --no-print-directory ECO_SUBMAKE=1 BUILD_DIR=$(SPARE_DIR) FINAL_ODB=$(SPARE_ODB) \
                       RTL_FILES="$(SPARE_RTL_FILES)" SIGNOFF_CONFIG=$(SPARE_SIGNOFF_CONFIG) \
                       SIGNOFF_OUT=$(SPARE_SIGNOFF_OUT) EQUIV_SPARES=$(abspath $(SPARE_PLAN))
SPARE_CHECKS         = rebuild-check test-rebuild-check eco-rebuild-check test-eco-rebuild-check test-eco-plan-proof \
                       eco-formal spare-check test-spare-check spare-map spare-rerouted test-spare-rerouted spare-picture \
                       spare-layer-digest test-spare-layer-digest

signoff-spare:
	rm -rf $(BUILD_DIR) $(ECO_DIR) $(SPARE_DIR)
	$(MAKE) --no-print-directory gds handoff
	$(MAKE) --no-print-directory eco-gds
	$(MAKE) --no-print-directory spare-gds
	@failed=""; \
	  for step in $(SPARE_CHECKS); do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	  signoff run $(SPARE_SIGNOFF_CONFIG) -j $(THREADS) --out $(SPARE_SIGNOFF_OUT) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) || \
	    failed="$$failed signoff"; \
	  for step in $(SIGNOFF_AFTER); do $(SPARE_MAKE) $$step || failed="$$failed $$step"; done; \
	  if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# Release 1.4: releases 1.1, 1.2 and 1.3 rebuilt and checked against their
# digests, the patch proved before layout, the metal change on the release
# 1.3 layout, its whole sign-off and the own checks on the final layout
METAL_SIGNOFF_CONFIG = signoff/clampa_metal.toml
METAL_SIGNOFF_OUT   ?= build/signoff-metal
METAL_MAKE           = $(MAKE) --no-print-directory ECO_SUBMAKE=1 BUILD_DIR=$(METAL_DIR) FINAL_ODB=$(METAL_ODB) \
                       RTL_FILES="$(METAL_RTL_FILES)" SIGNOFF_CONFIG=$(METAL_SIGNOFF_CONFIG) \
                       SIGNOFF_OUT=$(METAL_SIGNOFF_OUT) EQUIV_SPARES=$(abspath $(METAL_FREE_FLOPS))
METAL_BEFORE         = rebuild-check test-rebuild-check eco-rebuild-check test-eco-rebuild-check \
                       spare-rebuild-check test-spare-rebuild-check metal-synth metal-patch-proof test-metal-patch-proof
METAL_CHECKS         = metal-patch-list metal-spare-check test-metal-spare-check metal-spare-map metal-rerouted \
                       metal-layer-check test-metal-layer-digest metal-layer-digest metal-picture test-metal-picture

signoff-metal:
	rm -rf $(BUILD_DIR) $(ECO_DIR) $(SPARE_DIR) $(METAL_DIR)
	$(MAKE) --no-print-directory gds handoff
	$(MAKE) --no-print-directory eco-gds
	$(MAKE) --no-print-directory spare-gds
	@failed=""; \
	  for step in $(METAL_BEFORE); do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	  $(MAKE) --no-print-directory metal-gds || failed="$$failed metal-gds"; \
	  for step in $(METAL_CHECKS); do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	  signoff run $(METAL_SIGNOFF_CONFIG) -j $(THREADS) --out $(METAL_SIGNOFF_OUT) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) || \
	    failed="$$failed signoff"; \
	  for step in $(SIGNOFF_AFTER); do $(METAL_MAKE) $$step || failed="$$failed $$step"; done; \
	  if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# Both products from a clean checkout, side by side: the 133 MHz part at
# PART_THREADS and the 150 MHz grade at GRADE_THREADS. Each writes its own
# log beside its build folder. Releases 1.1 to 1.4 and their ECO, spare-cell
# and metal-change stages above are no longer part of it.
SIGNOFF_LOGS = build/logs

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	  $(MAKE) --no-print-directory signoff-133 > $(SIGNOFF_LOGS)/signoff-133.log 2>&1 & part=$$!; \
	  $(MAKE) --no-print-directory signoff-150 > $(SIGNOFF_LOGS)/signoff-150.log 2>&1 & grade=$$!; \
	  wait $$part || failed="$$failed signoff-133"; \
	  wait $$grade || failed="$$failed signoff-150"; \
	  tail -3 $(SIGNOFF_LOGS)/signoff-133.log $(SIGNOFF_LOGS)/signoff-150.log; \
	  if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# The own checks alone, on the final layout
final-checks: $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory checks $(FINAL_CHECKS)

# Slack and electrical rules alone, between layouts
signoff-quick: $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical -j $(THREADS) --out $(SIGNOFF_QUICK_OUT)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)
floorplan: $(RESULTS_DIR)/2_3_power_grid.odb
place: $(RESULTS_DIR)/3_3_detail_place.odb
cts: $(RESULTS_DIR)/4_2_shift_hold.odb
route: $(RESULTS_DIR)/5_2_detail_route.odb
eco: $(RESULTS_DIR)/6_1_eco.odb
gds: $(FINAL_GDS)
handoff: $(HANDOFF_VIEWS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_OUT     ?= build/ci
CI_THREADS ?= 12

# Sign-off's function checks on the sources: bench, coverage and mutants
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_OUT)/function

# Constraints and taps of every mode on the placed design
ci-early: $(RESULTS_DIR)/3_3_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(CI_THREADS) --out $(CI_OUT)/early

# Every check runs, and the target fails after the last one if any failed.
# Both products' function checks, flows through placement and early
# sign-offs come first, then the project's own checks and proofs. The
# release 1.1 flow's checks are those of the 133 MHz part, which runs the
# same stages on its patched sources.
CI_CHECKS = ci-133 ci-grade test-check-floorplan \
            test-checks test-measure-layout test-ir-map test-handoff-check bench-overlap \
            formal-window-enable test-formal-window-enable formal-capture-writer test-formal-capture-writer \
            formal-capture-mask test-formal-capture-mask formal-core-gate test-formal-core-gate \
            test-eco-sources test-spare-check-cases unit-error-count metal-bench-parity \
            unit-datapath test-unit-datapath bench-bist-reset test-bench-bist-reset

ci:
	@failed=""; for check in $(CI_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; echo "ci: all checks passed"

clean-layout:
	rm -rf $(RESULTS_DIR)/[234567]_* $(STAMP_DIR)/[234567]_* $(REPORTS_DIR)/[234567]_* $(HANDOFF_DIR)

FORCE:

.PHONY: ci-function ci-early FORCE synth floorplan place cts route gds handoff picture ci equiv check-reports \
        check-floorplan test-check-floorplan clean-layout signoff signoff-metal signoff-spare signoff-eco signoff-frozen signoff-quick final-checks measure-layout \
        test-measure-layout power-tree sample-path-wires equiv-final test-equiv-final
