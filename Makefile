# ============================================================================
# Makefile : Hailstone-PPS build, level by level
# ============================================================================

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD   ?= $(ROOT)/build
RTL_DIR ?= $(ROOT)/rtl

include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/equiv.mk
include $(ROOT)/tools/modules.mk

FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
PICTURE_EXE   ?= openroad

LEVELS     := pps_lane pps_ctx pps_slice
PARTITIONS := pps_lane pps_ctx

.PHONY: help
help:
	@echo "make synth-LEVEL | floorplan-LEVEL | place-LEVEL | pictures-LEVEL"
	@echo "levels: $(LEVELS)"

# ---------------------------------------------------------------- sources per level
RTL_COMMON := $(RTL_DIR)/pps_pkg.sv $(RTL_DIR)/pps_clock_gate.sv

RTL_pps_lane  = $(RTL_COMMON) $(RTL_DIR)/pps_sram_2p.sv $(sort $(wildcard $(RTL_DIR)/pps_lane*.sv))
RTL_pps_ctx   = $(RTL_COMMON) $(RTL_DIR)/pps_sram_1p.sv $(sort $(wildcard $(RTL_DIR)/pps_ctx*.sv))
RTL_pps_slice = $(RTL_COMMON) $(RTL_DIR)/pps_sync.sv $(RTL_DIR)/pps_lane.sv $(RTL_DIR)/pps_ctx.sv \
                $(RTL_DIR)/pps_slice.sv $(sort $(wildcard $(RTL_DIR)/pps_top_*.sv))

MACRO_pps_lane  = fakeregfile_128x64
MACRO_pps_ctx   = fakeram_256x128
MACRO_pps_slice =

BLACKBOX_pps_slice = pps_lane pps_ctx

SDC_pps_lane  ?= $(ROOT)/constraints/pps_lane.sdc
SDC_pps_ctx   ?= $(ROOT)/constraints/pps_ctx.sdc
SDC_pps_slice ?= $(ROOT)/constraints/pps_slice.sdc

# ---------------------------------------------------------------- input stamps
# A stage's stamp holds the hashes of its inputs and settings. It is
# rewritten only when they change, so a stage reruns on new content and
# never on a touched file.
FORCE:
.PHONY: FORCE

# $(call stamp,stamp file,input files,settings)
define stamp
	@mkdir -p $(dir $(1))
	@{ printf '%s\n' $(2) | sort | xargs sha256sum; printf '%s\n' $(3); } > $(1).new
	@cmp -s $(1).new $(1) || mv $(1).new $(1)
	@rm -f $(1).new
endef

# ---------------------------------------------------------------- flow
# $(call orfs,level) runs the flow's make for one level. ORFS_VARS_level
# adds settings for a revision built in a folder of its own (mk/classrun.mk).
orfs = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk SDC_FILE=$(SDC_$(1)) LEVEL_BUILD=$(BUILD)/$(1) $(ORFS_VARS_$(1))

results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
logs    = $(BUILD)/$(1)/orfs/logs/asap7/$(1)/base
reports = $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base

# $(call save_stage,level,stage) writes the DEF and netlist beside a stage's
# database.
save_stage = ODB_FILE=$(BUILD)/$(1)/$(2).odb DEF_FILE=$(BUILD)/$(1)/$(2).def \
             VERILOG_FILE=$(BUILD)/$(1)/$(2).v $(call orfs,$(1)) run \
             RUN_SCRIPT=$(ROOT)/flow/common/save_stage.tcl RUN_LOG_NAME_STEM=save_$(2) >/dev/null

FLOORPLAN_SCRIPTS = $(addprefix $(ROOT)/flow/common/,partitions.tcl dont_use.tcl scan_swap.tcl tapcell.tcl pdn.tcl)
PLACE_SCRIPTS     = $(addprefix $(ROOT)/flow/common/,scan_stitch.tcl dont_use.tcl)

# ---------------------------------------------------------------- synthesis
synth-%: $(BUILD)/%/synth.v ;

$(BUILD)/%/synth.inputs: FORCE
	$(call stamp,$@,$(RTL_$*) $(SDC_$*) $(SYNTHESIS_SCRIPT) $(ROOT)/tools/tools.mk,SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_GATE_BITS=$(SYNTH_GATE_BITS_$*))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.inputs
	@echo "synthesis: $*"
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	DESIGN_NAME=$* SYNTH_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_GATE_BITS=$(SYNTH_GATE_BITS_$*) SDC_FILE=$(SDC_$*) RTL_FILES="$(RTL_$*)" \
	SYNTH_BLACKBOXES="$(BLACKBOX_$*)" \
	MACRO_LIBS="$(foreach m,$(MACRO_$*),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)" \
	MACRO_LEFS="$(foreach m,$(MACRO_$*),$(PLATFORM_DIR)/lef/$(m).lef)" \
	$(SYNTH_CMD) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }; \
	echo "synthesis: $* took $$(( $$(date +%s) - start )) s"

# ---------------------------------------------------------------- floorplan
floorplan-%: $(BUILD)/%/floorplan.odb ;

$(BUILD)/%/floorplan.inputs: $(BUILD)/%/synth.v FORCE
	$(call stamp,$@,$< $(SDC_$*) $(ROOT)/flow/$*/config.mk $(ROOT)/flow/$*/floorplan.tcl $(FLOORPLAN_SCRIPTS) $(ROOT)/tools/tools.mk)

# Netlist into the flow, outline and pins (floorplan.tcl writes the
# floorplan DEF that the flow reads), then scan swap, taps and power grid.
$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.inputs
	@echo "floorplan: $*"
	@rm -rf $(BUILD)/$*/orfs
	@start=$$(date +%s); \
	$(call orfs,$*) do-yosys do-1_synth > $(BUILD)/$*/floorplan.log 2>&1 && \
	$(call orfs,$*) run RUN_SCRIPT=$(ROOT)/flow/$*/floorplan.tcl RUN_LOG_NAME_STEM=2_0_outline \
	  >> $(BUILD)/$*/floorplan.log 2>&1 && \
	$(call orfs,$*) do-floorplan >> $(BUILD)/$*/floorplan.log 2>&1 \
	  || { tail -30 $(BUILD)/$*/floorplan.log; exit 1; }; \
	echo "floorplan: $* took $$(( $$(date +%s) - start )) s"
	@cp $(call results,$*)/2_floorplan.odb $@
	@cp $(call results,$*)/2_floorplan.sdc $(BUILD)/$*/floorplan.sdc
	@$(call save_stage,$*,floorplan)

# ---------------------------------------------------------------- placement
place-%: $(BUILD)/%/place.odb ;

$(BUILD)/%/place.inputs: $(BUILD)/%/floorplan.odb FORCE
	$(call stamp,$@,$< $(SDC_$*) $(ROOT)/flow/$*/config.mk $(PLACE_SCRIPTS) $(wildcard $(ROOT)/flow/$*/repair_*.tcl) $(ROOT)/tools/tools.mk)

# Global placement (timing driven, scan chains stitched after it), port
# buffers and design repair, detailed placement, then timing repair and
# legalization.
$(BUILD)/%/place.odb: $(BUILD)/%/place.inputs
	@echo "place: $*"
	@rm -f $(call results,$*)/3_*
	@cp $(BUILD)/$*/floorplan.odb $(call results,$*)/2_floorplan.odb
	@cp $(BUILD)/$*/floorplan.sdc $(call results,$*)/2_floorplan.sdc
	@start=$$(date +%s); \
	$(call orfs,$*) do-place do-3_6_place_repair_timing > $(BUILD)/$*/place.log 2>&1 \
	  || { tail -30 $(BUILD)/$*/place.log; exit 1; }; \
	echo "place: $* took $$(( $$(date +%s) - start )) s"
	@cp $(call results,$*)/3_6_place_repair_timing.odb $@
	@$(call save_stage,$*,place)
	@$(MAKE) --no-print-directory report-place-$*

# Figures of the placed level in sign-off's functional mode.
report-place-%: $(BUILD)/%/place.odb
	@SIGNOFF_MODE=func REPORT_FILE=$(BUILD)/$*/place_report.txt $(call orfs,$*) run \
	  RUN_SCRIPT=$(ROOT)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=report_place >/dev/null
	@sed -n '1,/^Startpoint/p' $(BUILD)/$*/place_report.txt | grep -v Startpoint

# ---------------------------------------------------------------- pictures
# Layout pictures for the documents, drawn from the placed DEF.
pictures-%: $(BUILD)/%/place.def
	@mkdir -p $(ROOT)/doc/images
	QT_QPA_PLATFORM=offscreen LEVEL=$* DEF_FILE=$< PLATFORM_DIR=$(PLATFORM_DIR) \
	IMAGE_FILE=$(ROOT)/doc/images/$*_place.png \
	$(PICTURE_EXE) -no_init -exit $(ROOT)/doc/images/layout_picture.tcl > $(BUILD)/$*/picture.log 2>&1

$(BUILD)/%/place.def: $(BUILD)/%/place.odb ;

# ---------------------------------------------------------------- other targets
# Sign-off, CI and the protocol models are defined in their own files.
-include $(ROOT)/model/model.mk
-include $(ROOT)/mk/*.mk

.PRECIOUS: $(BUILD)/%/synth.v $(BUILD)/%/floorplan.odb $(BUILD)/%/place.odb \
           $(BUILD)/%/synth.inputs $(BUILD)/%/floorplan.inputs $(BUILD)/%/place.inputs
