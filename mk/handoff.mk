# ============================================================================
# handoff.mk : views for chip integration, both revisions
# ============================================================================

HANDOFF_DIR      ?= $(BUILD)/handoff
HANDOFF_JOBS     ?= 4
HANDOFF_THREADS  ?= 1
SIGNOFF_OUT      ?= $(BUILD)/signoff

HANDOFF_VIEW_SCRIPT := $(ROOT)/flow/views/write_top_views.tcl
HANDOFF_SDC_SCRIPT  := $(ROOT)/flow/views/write_mode_sdc.tcl
HANDOFF_MANIFEST    := $(ROOT)/scripts/handoff_manifest.py

HANDOFF_REVISIONS := base classrun
HANDOFF_MODES     := func shift
HANDOFF_CORNERS   := slow typical fast

# ---------------------------------------------------------------- revisions
# Layouts, the partition views the top was built on, and the sign-off runs.
# The class-run context partition is the base one, reached through its link.
HANDOFF_LAYOUTS_base     = $(BUILD)
HANDOFF_VIEWS_base       = $(BUILD)/views
HANDOFF_SIGNOFF_base     = $(SIGNOFF_OUT)
HANDOFF_LAYOUTS_classrun = $(BUILD)/classrun
HANDOFF_VIEWS_classrun   = $(BUILD)/classrun/views
HANDOFF_SIGNOFF_classrun = $(SIGNOFF_OUT)/classrun

HANDOFF_SPEF_slow    = SS
HANDOFF_SPEF_typical = TT
HANDOFF_SPEF_fast    = FF

# $(call handoff_spef,revision,level,corner) is sign-off's extraction.
handoff_spef = $(HANDOFF_SIGNOFF_$(1))/$(2)/parasitics/$(3).spef

# Liberty names: the func views keep LEVEL_CORNER, the shift views are
# LEVEL_shift_CORNER, in file and library alike.
# $(call handoff_lib_name,level,mode,corner), $(call handoff_lib,revision,level,mode,corner)
handoff_lib_name = $(1)_$(if $(filter shift,$(2)),shift_)$(3)
handoff_lib      = $(HANDOFF_DIR)/$(1).new/$(2)/$(call handoff_lib_name,$(2),$(3),$(4)).lib

# $(call handoff_partition_libs,revision,mode,corner) are the partition
# views that the slice's view of that mode and corner reads.
handoff_partition_libs = $(foreach level,$(PARTITIONS),$(if $(filter shift,$(2)),\
                           $(call handoff_lib,$(1),$(level),shift,$(3)),$(HANDOFF_VIEWS_$(1))/$(level)_$(3).lib))

handoff_args = --revision $(1) --root $(ROOT) --layouts $(HANDOFF_LAYOUTS_$(1)) \
               --views $(HANDOFF_VIEWS_$(1)) --signoff $(HANDOFF_SIGNOFF_$(1)) \
               --out $(HANDOFF_DIR)/$(1).new

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS)) $(addprefix handoff-files-,$(HANDOFF_REVISIONS))

# ---------------------------------------------------------------- both revisions
# Each revision is tried even when the other fails.
handoff:
	@failed=""; \
	for revision in $(HANDOFF_REVISIONS); do \
	  $(MAKE) --no-print-directory handoff-$$revision || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff: failed:$$failed"; exit 1; fi

# ---------------------------------------------------------------- one revision
# Every input is checked against sign-off's record before anything is
# written. The set is assembled in REV.new and takes the name REV only once
# its manifest is written, so a folder without .new is always complete.
$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%:
	@start=$$(date +%s); \
	rm -rf $(HANDOFF_DIR)/$*.new $(HANDOFF_DIR)/work/$* && mkdir -p $(HANDOFF_DIR)/$*.new $(HANDOFF_DIR)/work/$* && \
	python3 $(HANDOFF_MANIFEST) prepare $(call handoff_args,$*) && \
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-files-$* && \
	python3 $(HANDOFF_MANIFEST) manifest $(call handoff_args,$*) && \
	rm -rf $(HANDOFF_DIR)/$* && mv $(HANDOFF_DIR)/$*.new $(HANDOFF_DIR)/$* || exit 1; \
	echo "handoff: $* written to $(HANDOFF_DIR)/$* in $$(( $$(date +%s) - start )) s"

# ---------------------------------------------------------------- partition views
# The func views are the ones the top was built on and are copied. The
# shift views are written here by the same script from the routed database
# and parasitics that the func views came from (the manifest script holds
# them to the views' stamp), one corner a session and without the driving
# cell.
# $(call handoff_partition_view,revision,level,corner)
define handoff_partition_view
$(call handoff_lib,$(1),$(2),shift,$(3)):
	@echo "handoff: $(1) $(2) views, shift $(3)"
	@PPS_NO_DRIVER=1 SIGNOFF_MODE=shift VIEW_CORNER=$(3) VIEW_NAME=$(call handoff_lib_name,$(2),shift,$(3)) \
	VIEW_DIR=$(HANDOFF_DIR)/$(1).new/$(2) VIEW_PROPAGATED=1 \
	VIEW_SOURCE=$$(HANDOFF_LAYOUTS_$(1))/$(2)/route.odb VIEW_SPEF=$$(HANDOFF_LAYOUTS_$(1))/$(2)/final.spef \
	VIEW_SDC=$$(SDC_$(2)) \
	TYPICAL_LIB_FILES="$$(TYPICAL_LIBS) $$(foreach m,$$(MACRO_$(2)),$$(PLATFORM_DIR)/lib/NLDM/$$(m).lib)" \
	$$(call orfs,$(2)) run RUN_SCRIPT=$$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_shift_$(3) \
	  LEVEL_BUILD=$$(HANDOFF_LAYOUTS_$(1))/$(2) CORNERS=$(3) \
	  WORK_HOME=$(HANDOFF_DIR)/work/$(1)/$(2)_shift_$(3) NUM_CORES=$$(HANDOFF_THREADS) \
	  > $(HANDOFF_DIR)/work/$(1)/$(2)_shift_$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/work/$(1)/$(2)_shift_$(3).log; exit 1; }
	@test -s $$@ || { tail -20 $(HANDOFF_DIR)/work/$(1)/$(2)_shift_$(3).log; exit 1; }
endef

# ---------------------------------------------------------------- slice views
# $(call handoff_top_view,revision,mode,corner) loads one corner only, with
# the partitions' views of that corner and mode and sign-off's extraction.
# The func slow run also writes the abstract.
define handoff_top_view
$(call handoff_lib,$(1),pps_slice,$(2),$(3)) $(if $(filter func-slow,$(2)-$(3)),$(HANDOFF_DIR)/$(1).new/pps_slice/pps_slice.lef) &: \
  $(if $(filter shift,$(2)),$(foreach level,$(PARTITIONS),$(call handoff_lib,$(1),$(level),shift,$(3))))
	@echo "handoff: $(1) pps_slice views, $(2) $(3)"
	@VIEW_CORNER=$(3) SIGNOFF_MODE=$(2) VIEW_NAME=$(call handoff_lib_name,pps_slice,$(2),$(3)) \
	VIEW_SOURCE=$$(HANDOFF_LAYOUTS_$(1))/pps_slice/final.odb VIEW_SDC=$$(SDC_pps_slice) \
	VIEW_SPEF=$$(call handoff_spef,$(1),pps_slice,$$(HANDOFF_SPEF_$(3))) \
	VIEW_LIB=$(call handoff_lib,$(1),pps_slice,$(2),$(3)) \
	VIEW_LEF=$(if $(filter func-slow,$(2)-$(3)),$(HANDOFF_DIR)/$(1).new/pps_slice/pps_slice.lef) \
	VIEW_PARTITION_LIBS="$(call handoff_partition_libs,$(1),$(2),$(3))" \
	TYPICAL_LIB_FILES="$$(TYPICAL_LIBS)" \
	$$(call orfs,pps_slice) run RUN_SCRIPT=$$(HANDOFF_VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_$(2)_$(3) \
	  LEVEL_BUILD=$$(HANDOFF_LAYOUTS_$(1))/pps_slice VIEW_DIR=$$(HANDOFF_VIEWS_$(1)) CORNERS=$(3) \
	  WORK_HOME=$(HANDOFF_DIR)/work/$(1)/pps_slice_$(2)_$(3) NUM_CORES=$$(HANDOFF_THREADS) \
	  > $(HANDOFF_DIR)/work/$(1)/pps_slice_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/work/$(1)/pps_slice_$(2)_$(3).log; exit 1; }
endef

# ---------------------------------------------------------------- mode constraints
# $(call handoff_sdc,revision,level,mode) writes the level's SDC as the timer
# holds it in that mode, so that it needs neither the file it sources nor
# the environment.
define handoff_sdc
$(HANDOFF_DIR)/$(1).new/$(2)/$(2)_$(3).sdc:
	@echo "handoff: $(1) $(2) constraints, $(3)"
	@SIGNOFF_MODE=$(3) SDC_SOURCE=$$(HANDOFF_LAYOUTS_$(1))/$(2)/final.odb SDC_INPUT=$$(SDC_$(2)) \
	SDC_SPEF=$$(call handoff_spef,$(1),$(2),SS) SDC_OUTPUT=$$@ \
	$$(call orfs,$(2)) run RUN_SCRIPT=$$(HANDOFF_SDC_SCRIPT) RUN_LOG_NAME_STEM=sdc_$(3) \
	  LEVEL_BUILD=$$(HANDOFF_LAYOUTS_$(1))/$(2) VIEW_DIR=$$(HANDOFF_VIEWS_$(1)) CORNERS=slow \
	  WORK_HOME=$(HANDOFF_DIR)/work/$(1)/$(2)_$(3) NUM_CORES=$$(HANDOFF_THREADS) \
	  > $(HANDOFF_DIR)/work/$(1)/$(2)_$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/work/$(1)/$(2)_$(3).log; exit 1; }
endef

# ---------------------------------------------------------------- written files
define handoff_files
$(foreach level,$(PARTITIONS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_partition_view,$(1),$(level),$(corner)))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view,$(1),$(mode),$(corner)))))
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(1),$(level),$(mode)))))

handoff-files-$(1): $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_lib,$(1),pps_slice,$(mode),$(corner)))) \
  $(foreach level,$(PARTITIONS),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_lib,$(1),$(level),shift,$(corner)))) \
  $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1).new/$(level)/$(level)_$(mode).sdc))
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_files,$(revision))))
