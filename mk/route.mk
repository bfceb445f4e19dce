# ============================================================================
# route.mk : partition clock tree, routing, ECO and final layout
# ============================================================================

include $(ROOT)/tools/layout.mk

CTS_SCRIPTS   = $(addprefix $(ROOT)/flow/common/,cts_setup.tcl cts_repair.tcl clock_report.tcl \
                  sram_clock_taps.tcl free_tree_balance.tcl) $(ROOT)/tools/layout.mk
GRT_SCRIPTS   = $(addprefix $(ROOT)/flow/common/,grt_setup.tcl)
ECO_SCRIPTS   = $(addprefix $(ROOT)/flow/common/,eco.tcl clock_report.tcl)
REPORT_SCRIPT = $(ROOT)/flow/common/report_stage.tcl

# $(call run_flow,level,stage,flow targets) runs flow steps with their log
# and run time in build/LEVEL/STAGE.log and STAGE.time.
define run_flow
	@echo "$(2): $(1)"
	@start=$$(date +%s); \
	$(call orfs,$(1)) $(3) > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }; \
	echo "$(2): $(1) took $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$(1)/$(2).time
endef

# $(call report_stage,level,stage,parasitics) times a saved stage at both
# corners into build/LEVEL/STAGE_timing.txt.
define report_stage
	@STAGE_DB=$(BUILD)/$(1)/$(2).odb STAGE_PARASITICS=$(3) LEVEL_SDC=$(SDC_$(1)) \
	REPORT_FILE=$(BUILD)/$(1)/$(2)_timing.txt $(call orfs,$(1)) run \
	  RUN_SCRIPT=$(REPORT_SCRIPT) RUN_LOG_NAME_STEM=report_$(2) > /dev/null 2>&1 \
	  || { echo "report of $(2) failed, see report_$(2).log"; exit 1; }
	@sed -n '1,/^$$/p' $(BUILD)/$(1)/$(2)_timing.txt
endef

# ---------------------------------------------------------------- clock tree
cts-%: $(BUILD)/%/cts.odb ;

$(BUILD)/%/cts.inputs: $(BUILD)/%/place.odb FORCE
	$(call stamp,$@,$< $(SDC_$*) $(ROOT)/flow/$*/config.mk $(CTS_SCRIPTS) $(ROOT)/tools/tools.mk,$(CTS_VARS_$*))

# Tree from the placed database, then the SRAM clock taps and repair at
# both corners in the hook after it.
$(BUILD)/%/cts.odb: $(BUILD)/%/cts.inputs
	@rm -f $(call results,$*)/4_* $(call results,$*)/5_* $(call results,$*)/6_*
	@cp $(BUILD)/$*/place.odb $(call results,$*)/3_place.odb
	@cp $(BUILD)/$*/floorplan.sdc $(call results,$*)/3_place.sdc
	$(call run_flow,$*,cts,do-4_1_cts do-4_cts)
	@cp $(call results,$*)/4_cts.odb $@
	@cp $(call results,$*)/4_cts.sdc $(BUILD)/$*/cts.sdc
	@$(call save_stage,$*,cts)
	@cat $(BUILD)/$*/cts_clock.txt
	$(call report_stage,$*,cts,placement)

# ---------------------------------------------------------------- global route
grt-%: $(BUILD)/%/grt.odb ;

$(BUILD)/%/grt.inputs: $(BUILD)/%/cts.odb FORCE
	$(call stamp,$@,$< $(ROOT)/flow/$*/config.mk $(GRT_SCRIPTS) $(ROOT)/tools/tools.mk)

$(BUILD)/%/grt.odb: $(BUILD)/%/grt.inputs
	@rm -f $(call results,$*)/5_* $(call results,$*)/6_* $(call reports,$*)/congestion*
	@cp $(BUILD)/$*/cts.odb $(call results,$*)/4_cts.odb
	@cp $(BUILD)/$*/cts.sdc $(call results,$*)/4_cts.sdc
	$(call run_flow,$*,grt,do-5_1_grt)
	@cp $(call results,$*)/5_1_grt.odb $@
	@cp $(call results,$*)/5_1_grt.sdc $(BUILD)/$*/grt.sdc
	@sed -n '/GRT-0096/,/GRT-9011/p' $(BUILD)/$*/grt.log > $(BUILD)/$*/grt_congestion.txt
	@for report in $(call reports,$*)/congestion*.rpt; do \
	  test -f $$report || continue; \
	  echo "$$(grep -c 'violation type' $$report) congested edges left in $$(basename $$report)"; \
	done >> $(BUILD)/$*/grt_congestion.txt
	@cat $(BUILD)/$*/grt_congestion.txt
	@$(call save_stage,$*,grt)
	$(call report_stage,$*,grt,global_routing)

# ---------------------------------------------------------------- detailed route
detail-%: $(BUILD)/%/detail.odb ;

$(BUILD)/%/detail.inputs: $(BUILD)/%/grt.odb FORCE
	$(call stamp,$@,$< $(ROOT)/flow/$*/config.mk $(ROOT)/tools/tools.mk)

# Detailed routing and filler. The database is saved before any extraction.
$(BUILD)/%/detail.odb: $(BUILD)/%/detail.inputs
	@rm -f $(call results,$*)/5_2_* $(call results,$*)/5_3_* $(call results,$*)/5_route* $(call results,$*)/6_*
	@cp $(BUILD)/$*/grt.odb $(call results,$*)/5_1_grt.odb
	@cp $(BUILD)/$*/grt.sdc $(call results,$*)/5_1_grt.sdc
	$(call run_flow,$*,detail,do-5_2_route do-5_3_fillcell)
	@cp $(call results,$*)/5_3_fillcell.odb $@
	@cp $(call reports,$*)/5_route_drc.rpt $(BUILD)/$*/detail_drc.rpt
	@$(call save_stage,$*,detail)
	$(call report_stage,$*,detail,extraction)

# ---------------------------------------------------------------- ECO
# A round of timing and design repair on the routed, extracted database,
# with the changed nets routed again. Its result, route.odb, is the routed
# partition that the views and the final layout are made from.
eco-%: $(BUILD)/%/route.odb ;
route-%: $(BUILD)/%/route.odb ;

$(BUILD)/%/route.inputs: $(BUILD)/%/detail.odb FORCE
	$(call stamp,$@,$< $(SDC_$*) $(ROOT)/flow/$*/config.mk $(ECO_SCRIPTS) $(ROOT)/tools/tools.mk \
	  $(ROOT)/tools/layout.mk)

$(BUILD)/%/route.odb: $(BUILD)/%/route.inputs
	@echo "eco: $*"
	@start=$$(date +%s); \
	ECO_INPUT=$(BUILD)/$*/detail.odb ECO_OUTPUT=$@.new LEVEL_SDC=$(SDC_$*) \
	ECO_REPORT=$(BUILD)/$*/eco_changes.txt $(call orfs,$*) run \
	  RUN_SCRIPT=$(ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco > $(BUILD)/$*/eco.log 2>&1 \
	  || { tail -30 $(BUILD)/$*/eco.log; exit 1; }; \
	echo "eco: $* took $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$*/eco.time
	@mv $@.new $@
	@$(call save_stage,$*,route)
	@cat $(BUILD)/$*/eco_changes.txt
	$(call report_stage,$*,route,extraction)

# ---------------------------------------------------------------- final layout
final-%: $(BUILD)/%/final.gds ;

$(BUILD)/%/final.inputs: $(BUILD)/%/route.odb FORCE
	$(call stamp,$@,$< $(ROOT)/flow/$*/config.mk $(ROOT)/tools/tools.mk)

# The flow's final step writes the database, DEF and netlist before it
# extracts, then the GDS is merged from that DEF.
$(BUILD)/%/final.gds: $(BUILD)/%/final.inputs
	@rm -f $(call results,$*)/5_route.* $(call results,$*)/6_*
	@cp $(BUILD)/$*/route.odb $(call results,$*)/5_route.odb
	@cp $(BUILD)/$*/grt.sdc $(call results,$*)/5_route.sdc
	$(call run_flow,$*,final,do-finish do-gds)
	@cp $(call results,$*)/6_final.odb $(BUILD)/$*/final.odb
	@cp $(call results,$*)/6_final.def $(BUILD)/$*/final.def
	@cp $(call results,$*)/6_final.v $(BUILD)/$*/final.v
	@cp $(call results,$*)/6_final.spef $(BUILD)/$*/final.spef
	@cp $(call results,$*)/6_final.gds $@

.PRECIOUS: $(BUILD)/%/cts.odb $(BUILD)/%/grt.odb $(BUILD)/%/detail.odb $(BUILD)/%/route.odb \
           $(BUILD)/%/final.gds $(BUILD)/%/cts.inputs $(BUILD)/%/grt.inputs \
           $(BUILD)/%/detail.inputs $(BUILD)/%/route.inputs $(BUILD)/%/final.inputs

# ---------------------------------------------------------------- view check
# Holds the clock-to-output arcs of a partition's views (build/views) to the
# routed partition's own arrivals at each corner. VIEW_CHECK_SPEF names the
# parasitics the views were written with.
VIEW_CHECK_SPEF ?= $(BUILD)/$*/final.spef

check-views-%: $(BUILD)/%/route.odb
	@VIEW_SOURCE=$< VIEW_SPEF=$(VIEW_CHECK_SPEF) LEVEL_SDC=$(SDC_$*) PPS_NO_DRIVER=1 \
	VIEW_ARRIVALS=$(BUILD)/$*/view_arrivals.csv $(call orfs,$*) run \
	  RUN_SCRIPT=$(ROOT)/flow/common/view_arrivals.tcl RUN_LOG_NAME_STEM=view_arrivals > /dev/null 2>&1 \
	  || { echo "view check of $*: arrivals failed, see view_arrivals.log"; exit 1; }
	python3 $(ROOT)/scripts/compare_views.py --arrivals $(BUILD)/$*/view_arrivals.csv \
	  --view slow=$(BUILD)/views/$*_slow.lib --view fast=$(BUILD)/views/$*_fast.lib \
	  | tee $(BUILD)/$*/view_check.txt

# ---------------------------------------------------------------- pictures
# Pictures of the routed level for the documents, drawn from its final DEF.
pictures-route-%: $(BUILD)/%/final.gds
	@mkdir -p $(ROOT)/doc/images
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/$*/final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	IMAGE_FILE=$(ROOT)/doc/images/$*_route.png \
	$(PICTURE_EXE) -no_init -exit $(ROOT)/doc/images/route_picture.tcl > $(BUILD)/$*/route_picture.log 2>&1
