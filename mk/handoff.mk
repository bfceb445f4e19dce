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

# ---------------------------------------------------------------- slice views
# $(call handoff_top_view,revision,corner) loads one corner only, with the
# partitions' views of that corner and sign-off's extraction. The slow
# corner's run also writes the abstract.
define handoff_top_view
$(HANDOFF_DIR)/$(1).new/pps_slice/pps_slice_$(2).lib $(if $(filter slow,$(2)),$(HANDOFF_DIR)/$(1).new/pps_slice/pps_slice.lef) &:
	@echo "handoff: $(1) pps_slice views, $(2)"
	@VIEW_CORNER=$(2) SIGNOFF_MODE=func \
	VIEW_SOURCE=$$(HANDOFF_LAYOUTS_$(1))/pps_slice/final.odb VIEW_SDC=$$(SDC_pps_slice) \
	VIEW_SPEF=$$(call handoff_spef,$(1),pps_slice,$$(HANDOFF_SPEF_$(2))) \
	VIEW_LIB=$(HANDOFF_DIR)/$(1).new/pps_slice/pps_slice_$(2).lib \
	VIEW_LEF=$(if $(filter slow,$(2)),$(HANDOFF_DIR)/$(1).new/pps_slice/pps_slice.lef) \
	TYPICAL_LIB_FILES="$$(TYPICAL_LIBS) $$(foreach level,$$(PARTITIONS),$$(HANDOFF_VIEWS_$(1))/$$(level)_typical.lib)" \
	$$(call orfs,pps_slice) run RUN_SCRIPT=$$(HANDOFF_VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_$(2) \
	  LEVEL_BUILD=$$(HANDOFF_LAYOUTS_$(1))/pps_slice VIEW_DIR=$$(HANDOFF_VIEWS_$(1)) CORNERS=$(2) \
	  WORK_HOME=$(HANDOFF_DIR)/work/$(1)/pps_slice_$(2) NUM_CORES=$$(HANDOFF_THREADS) \
	  > $(HANDOFF_DIR)/work/$(1)/pps_slice_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/work/$(1)/pps_slice_$(2).log; exit 1; }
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
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view,$(1),$(corner))))
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(1),$(level),$(mode)))))

handoff-files-$(1): $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1).new/pps_slice/pps_slice_$(corner).lib) \
  $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1).new/$(level)/$(level)_$(mode).sdc))
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_files,$(revision))))
