# ============================================================================
# top.mk : partition views and the slice top level
# ============================================================================

VIEW_DIR    := $(BUILD)/views
VIEW_SCRIPT := $(ROOT)/flow/views/write_views.tcl
TOP_DIR     := $(BUILD)/pps_slice
TOP_FLOW    := $(ROOT)/flow/pps_slice

# ---------------------------------------------------------------- partition views
# Views come from the routed partitions once both have final parasitics
# (route.odb, final.spef and propagated clocks), else from the placed ones.
# The defaults follow what is built, so that a recursive make, which does
# not inherit -o, never writes placed views over routed ones.
VIEW_ROUTED       := $(and $(wildcard $(BUILD)/pps_lane/final.spef),$(wildcard $(BUILD)/pps_ctx/final.spef))
VIEW_STAGE        ?= $(if $(VIEW_ROUTED),route,place)
VIEW_PROPAGATED   ?= $(if $(VIEW_ROUTED),1,0)
VIEW_SPEF_pps_lane ?= $(if $(VIEW_ROUTED),$(BUILD)/pps_lane/final.spef)
VIEW_SPEF_pps_ctx  ?= $(if $(VIEW_ROUTED),$(BUILD)/pps_ctx/final.spef)
VIEW_SOURCE_pps_lane ?= $(BUILD)/pps_lane/$(VIEW_STAGE).odb
VIEW_SOURCE_pps_ctx  ?= $(BUILD)/pps_ctx/$(VIEW_STAGE).odb

VIEW_FILES = $(foreach level,$(PARTITIONS),$(VIEW_DIR)/$(level).lef \
               $(foreach corner,slow typical fast,$(VIEW_DIR)/$(level)_$(corner).lib))

# The flow knows only the slow and fast corners; the typical view, which
# the power analysis reads, takes the kit's TT libraries.
TYPICAL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                 $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*)))

.PHONY: views
views: $(VIEW_FILES)

# $(call write_view,level,corner) runs one session for one corner; the slow
# session also writes the abstract.
define write_view
	@echo "views: $(1) $(2)"
	@mkdir -p $(VIEW_DIR)
	@rm -f $(VIEW_DIR)/$(1)_$(2).lib $(if $(filter slow,$(2)),$(VIEW_DIR)/$(1).lef)
	@PPS_NO_DRIVER=1 VIEW_CORNER=$(2) VIEW_DIR=$(VIEW_DIR) \
	VIEW_SOURCE=$(VIEW_SOURCE_$(1)) VIEW_SDC=$(SDC_$(1)) \
	VIEW_SPEF=$(VIEW_SPEF_$(1)) VIEW_PROPAGATED=$(VIEW_PROPAGATED) \
	TYPICAL_LIB_FILES="$(TYPICAL_LIBS) $(foreach m,$(MACRO_$(1)),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)" \
	$(if $(filter slow,$(2)),VIEW_LEF=$(VIEW_DIR)/$(1).lef) \
	$(call orfs,$(1)) run RUN_SCRIPT=$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_$(2) \
	  WORK_HOME=$(VIEW_DIR)/work/$(1) CORNERS=$(2) > $(VIEW_DIR)/$(1)_$(2).log 2>&1
	@test -s $(VIEW_DIR)/$(1)_$(2).lib || { tail -20 $(VIEW_DIR)/$(1)_$(2).log; exit 1; }
	$(if $(filter slow,$(2)),@test -s $(VIEW_DIR)/$(1).lef || { tail -20 $(VIEW_DIR)/$(1)_$(2).log; exit 1; })
endef

# A view depends on its partition's database by content, through a stamp,
# and never starts a partition's own build: the partitions are built and
# placed on their own, before the top.
define view_rules
$(VIEW_DIR)/$(1).inputs: FORCE
	@test -s $(VIEW_SOURCE_$(1)) || { echo "views: $(VIEW_SOURCE_$(1)) is missing; build $(1) first"; exit 1; }
	$$(call stamp,$$@,$(VIEW_SOURCE_$(1)) $(VIEW_SCRIPT) $(SDC_$(1)) $(VIEW_SPEF_$(1)),$(VIEW_SOURCE_$(1)) $(VIEW_PROPAGATED))

$(VIEW_DIR)/$(1).lef $(VIEW_DIR)/$(1)_slow.lib &: $(VIEW_DIR)/$(1).inputs
	$(call write_view,$(1),slow)

$(VIEW_DIR)/$(1)_typical.lib: $(VIEW_DIR)/$(1).inputs
	$(call write_view,$(1),typical)

$(VIEW_DIR)/$(1)_fast.lib: $(VIEW_DIR)/$(1).inputs
	$(call write_view,$(1),fast)
endef

$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))

# ---------------------------------------------------------------- top level
# The top's stages are the flow's own (floorplan-pps_slice, place-pps_slice);
# its floorplan also depends on the partition views and on the top's
# floorplan, grid and tap scripts.
TOP_VIEWS = $(foreach level,$(PARTITIONS),$(VIEW_DIR)/$(level).lef \
              $(VIEW_DIR)/$(level)_slow.lib $(VIEW_DIR)/$(level)_fast.lib)

TOP_FLOORPLAN_SCRIPTS = $(addprefix $(TOP_FLOW)/,floorplan.tcl tapcell.tcl regions.tcl pdn.tcl \
                          power_feed.tcl test_enable.tcl release_regions.tcl)

$(TOP_DIR)/floorplan.inputs: $(TOP_DIR)/synth.v $(TOP_VIEWS) FORCE
	$(call stamp,$@,$< $(TOP_VIEWS) $(SDC_pps_slice) $(TOP_FLOORPLAN_SCRIPTS) \
	  $(TOP_FLOW)/config.mk $(ROOT)/tools/tools.mk)

# Channel use and slack after placement, for the run records.
place-pps_slice: $(TOP_DIR)/place.odb $(TOP_DIR)/place_channels.txt ;

$(TOP_DIR)/place_channels.txt: $(TOP_DIR)/place.odb $(TOP_FLOW)/report_channels.tcl
	@REPORT_FILE=$@ ODB_FILE=$< $(call orfs,pps_slice) run \
	  RUN_SCRIPT=$(TOP_FLOW)/report_channels.tcl RUN_LOG_NAME_STEM=report_channels >/dev/null
	@cat $@

# ---------------------------------------------------------------- floorplan check
# Holds a level's placed DEF and its flow settings to the floorplan and
# scan targets.
CHECK_STAGE    ?= place
CHECK_REVISION ?= base
CHECK_LEFS   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_LEFS_pps_lane  = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CHECK_LEFS_pps_ctx   = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CHECK_LEFS_pps_slice = $(VIEW_DIR)/pps_lane.lef $(VIEW_DIR)/pps_ctx.lef

check-floorplan-%: $(BUILD)/%/$(CHECK_STAGE).def
	python3 $(ROOT)/scripts/check_floorplan.py --level $* --def $< --stage $(CHECK_STAGE) --revision $(CHECK_REVISION) \
	  --config $(ROOT)/flow/$*/config.mk --lef $(CHECK_LEFS) $(CHECK_LEFS_$*)

# ---------------------------------------------------------------- feed points
# The grid's feed points are written with the floorplan and kept under
# version control for the sign-off configuration.
.PHONY: power-sources
power-sources: $(TOP_DIR)/floorplan.odb
	cp $(TOP_DIR)/power_sources.toml $(TOP_FLOW)/power_sources.toml

# The sign-off configuration includes the feed points as its [power] table.
POWER_TABLE := $(ROOT)/signoff/pps_slice_power.toml

.PHONY: power-table
power-table: $(POWER_TABLE)

$(POWER_TABLE): $(TOP_FLOW)/power_sources.toml $(TOP_FLOW)/power_table.py
	python3 $(TOP_FLOW)/power_table.py $< $@

# ---------------------------------------------------------------- picture
# The top's picture needs the partitions' abstracts and highlights its
# modules, so it has a script of its own.
pictures-pps_slice: $(TOP_DIR)/place.def
	@mkdir -p $(ROOT)/doc/images
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_WIDTH=1000 \
	LEF_FILES="$(CHECK_LEFS) $(CHECK_LEFS_pps_slice)" \
	IMAGE_FILE=$(ROOT)/doc/images/pps_slice_place.png \
	$(PICTURE_EXE) -no_init -exit $(ROOT)/doc/images/pps_slice_picture.tcl > $(TOP_DIR)/picture.log 2>&1

# The routed picture is drawn from the final DEF.
pictures-route-pps_slice: $(TOP_DIR)/final.def
	@mkdir -p $(ROOT)/doc/images
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_WIDTH=700 \
	LEF_FILES="$(CHECK_LEFS) $(CHECK_LEFS_pps_slice)" \
	IMAGE_FILE=$(ROOT)/doc/images/pps_slice_route.png \
	$(PICTURE_EXE) -no_init -exit $(ROOT)/doc/images/pps_slice_route_picture.tcl > $(TOP_DIR)/route_picture.log 2>&1

