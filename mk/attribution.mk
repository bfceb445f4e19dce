# ============================================================================
# attribution.mk : class-run lane's area against the base lane
# ============================================================================

ATTRIBUTION_DIR    := $(BUILD)/attribution
ATTRIBUTION_STAGES := place_gp place_resized place_dp
ATTRIBUTION_LEFS    = $(CHECK_LEFS) $(CHECK_LEFS_pps_lane)

.PHONY: area-attribution attribution-registers attribution-place

# ---------------------------------------------------------------- stage DEFs
# DEFs of the placement's own stages, written from the flow's saved
# databases, so that each repair's cells can be told apart.
$(BUILD)/%/place_gp.def $(BUILD)/%/place_resized.def $(BUILD)/%/place_dp.def: $(BUILD)/%/place.odb
	@for stage in 3_3_place_gp 3_4_place_resized 3_5_place_dp; do \
	  name=$${stage#3_?_}; \
	  ODB_FILE=$(call results,$*)/$$stage.odb DEF_FILE=$(BUILD)/$*/$$name.def \
	  VERILOG_FILE=$(BUILD)/$*/$$name.v $(call orfs,$*) run \
	    RUN_SCRIPT=$(ROOT)/flow/common/save_stage.tcl RUN_LOG_NAME_STEM=save_$$name >/dev/null || exit 1; \
	done

.PHONY: place-stages-%
place-stages-%: $(BUILD)/%/place_gp.def ;

# ---------------------------------------------------------------- tables
area-attribution: attribution-registers attribution-place
	$(MAKE) --no-print-directory modules-pps_lane
	$(MAKE) --no-print-directory classrun-modules-pps_lane

attribution-registers: synth-pps_lane classrun-synth-pps_lane
	@mkdir -p $(ATTRIBUTION_DIR)
	python3 $(ROOT)/scripts/register_classes.py $(BUILD)/pps_lane/synth.v $(BUILD)/classrun/pps_lane/synth.v \
	  --csv $(ATTRIBUTION_DIR)/registers_added.csv --modules $(ATTRIBUTION_DIR)/registers_by_instance.csv

attribution-place: place-stages-pps_lane classrun-place-stages-pps_lane
	@mkdir -p $(ATTRIBUTION_DIR)
	@for revision in base classrun; do \
	  folder=$(BUILD)/$$( [ $$revision = base ] || echo classrun/ )pps_lane; \
	  echo "placement increment: $$revision lane"; \
	  python3 $(ROOT)/scripts/place_increment.py --lef $(ATTRIBUTION_LEFS) \
	    --stages $$folder/floorplan.def $(foreach stage,$(ATTRIBUTION_STAGES),$$folder/$(stage).def) $$folder/place.def \
	    --names floorplan $(ATTRIBUTION_STAGES) place \
	    --csv $(ATTRIBUTION_DIR)/place_$$revision.csv --nets $(ATTRIBUTION_DIR)/place_nets_$$revision.csv || exit 1; \
	done
