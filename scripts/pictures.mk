# ============================================================================
# pictures.mk : floorplan pictures and IR drop map of the final layout
# ============================================================================

# Both read the final layout of a finished build and never start the flow
PICTURE_DIR    ?= doc/images
PICTURE_NAME   ?= $(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Floorplan pictures
# ----------------------------------------------------------------------------

# Units under u_core in data-flow order, which is also the legend's order
PICTURE_UNITS   = sample_capture sample_fifo slot_scheduler quiescent_tracker code_port delay_lines \
                  filter_array chip_timing symbol_decoder frame_assembler capture_writer spi_slave \
                  register_bank memory_access mbist

picture:
	python3 scripts/layout_picture.py --def $(FINAL_DEF) --lef $(ALL_LEFS) --units $(PICTURE_UNITS) \
	  --small $(PICTURE_DIR)/$(PICTURE_NAME)_layout.png --large $(PICTURE_DIR)/$(PICTURE_NAME)_layout_large.png \
	  --channel $(PICTURE_DIR)/$(PICTURE_NAME)_channel.png --source $(FINAL_DEF)

# ----------------------------------------------------------------------------
# Static IR drop at 1.25 times full load
# ----------------------------------------------------------------------------

# Power of each instance at full load, as the whole sign-off writes it
IR_POWER       ?= $(SIGNOFF_OUT)/power/instances.tsv
IR_EXE         ?= openroad
IR_CMD          = $(IR_EXE) -no_splash -threads 1 -exit
IR_ARGS         = --scale 1.25 --supply 1.2 --limit 2 --feed-size 10

ir-map:
	python3 scripts/ir_map.py --def $(FINAL_DEF) --lef $(ALL_LEFS) --power $(IR_POWER) --config $(SIGNOFF_CONFIG) \
	  $(IR_ARGS) --analyzer "$(IR_CMD)" --work $(BUILD_DIR)/ir_map --report $(REPORTS_DIR)/8_ir_map.rpt \
	  --picture $(PICTURE_DIR)/$(PICTURE_NAME)_ir_map.png --source $(FINAL_DEF)

# The map must fail a rail above its limit and stop on a line it cannot read
test-ir-map:
	$(call expect_fail,ir_map,python3 scripts/ir_map.py $(IR_ARGS) --results tests/cases/ir_bad/over_limit)
	@if python3 scripts/ir_map.py $(IR_ARGS) --results tests/cases/ir_bad/unparsed > $(CHECKS_DIR)/test-ir_map_unparsed.log 2>&1; \
	  then cat $(CHECKS_DIR)/test-ir_map_unparsed.log; echo "ir_map: passed an unparsed line"; exit 1; fi; \
	  cat $(CHECKS_DIR)/test-ir_map_unparsed.log; grep -q '^ir_map: cannot run: .*unparsed' $(CHECKS_DIR)/test-ir_map_unparsed.log

.PHONY: picture ir-map test-ir-map
