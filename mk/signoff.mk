# ============================================================================
# signoff.mk : every level to GDS, then sign-off and own checks
# ============================================================================
# make signoff starts from whatever build/ holds, so that a clean checkout
# rebuilds every level. Each step runs even when an earlier one failed, and
# the summary names every failure; the target fails if any step did.

SIGNOFF_JOBS  ?= 14
SIGNOFF_MAIN  := layouts signoff-partitions signoff-tops
OWN_CHECKS    := scan-sim-pps_lane scan-sim-pps_ctx scan-sim-pps_slice xcheck-final \
                 flat-timing idle-power targets \
                 check-floorplan-pps_lane check-floorplan-pps_ctx check-floorplan-pps_slice
# The class-run revision's context partition is the base one, already held
# to its floorplan targets; its stage rules must never run in the revision's
# folder, where its sources differ.
CLASSRUN_CHECKS := $(filter-out check-floorplan-pps_ctx,$(OWN_CHECKS))

.PHONY: signoff layouts signoff-partitions signoff-tops $(addprefix signoff-,$(LEVELS)) \
        $(addprefix signoff-classrun-,$(LEVELS))

# ---------------------------------------------------------------- layouts
# Both revisions' partitions side by side (the class-run revision reuses the
# base context partition), the views one corner a session, then both tops.
layouts:
	$(MAKE) --no-print-directory -j 3 final-pps_lane final-pps_ctx classrun-lane
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory -j 2 final-pps_slice classrun-top

# ---------------------------------------------------------------- sign-off
# A top reads its partitions' reports under SIGNOFF_OUT (the class-run
# revision's under SIGNOFF_OUT/classrun), and the class-run top's frozen
# check reads the base top's final database.
define signoff_rule
signoff-$(1):
	signoff run signoff/$(1).toml -j $$(SIGNOFF_JOBS) --record --out $$(SIGNOFF_OUT)/$(1)

signoff-classrun-$(1):
	signoff run signoff/$(1)_classrun.toml -j $$(SIGNOFF_JOBS) --record --out $$(SIGNOFF_OUT)/classrun/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rule,$(level))))

# The four partition runs side by side, then the two tops, on a share of
# the jobs each.
signoff-partitions:
	$(MAKE) --no-print-directory -j 4 signoff-pps_lane signoff-pps_ctx \
	  signoff-classrun-pps_lane signoff-classrun-pps_ctx SIGNOFF_JOBS=$$(( ($(SIGNOFF_JOBS) + 3) / 4 ))

signoff-tops:
	$(MAKE) --no-print-directory -j 2 signoff-pps_slice signoff-classrun-pps_slice \
	  SIGNOFF_JOBS=$$(( $(SIGNOFF_JOBS) / 2 ))

# ---------------------------------------------------------------- own checks of the class-run revision
# The same checks on the revision's build, sign-off reports and sources.
$(addprefix classrun-,$(CLASSRUN_CHECKS)): classrun-%: classrun-src
	$(CLASSRUN_MAKE) SIGNOFF_OUT=$(SIGNOFF_OUT)/classrun DESIGN_DIR=$(CLASSRUN_DIR)/designs \
	  CHECK_REVISION=classrun REVISION_PLUSARGS=+classrun $*

# ---------------------------------------------------------------- all steps
# The layouts and sign-off runs go one step after another; then the own
# checks of the two revisions run as two sequences side by side.
run_steps = for step in $(1); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/logs/$$step.log 2>&1; then \
	    result=passed; \
	  else \
	    result=FAILED; echo $$step >> $(BUILD)/logs/signoff.failed; \
	  fi; \
	  echo "signoff: $$step $$result in $$(( $$(date +%s) - start )) s (build/logs/$$step.log)"; \
	done

signoff:
	@mkdir -p $(BUILD)/logs
	@rm -f $(BUILD)/logs/signoff.failed
	@$(call run_steps,$(SIGNOFF_MAIN))
	@{ $(call run_steps,$(OWN_CHECKS)); } & \
	{ $(call run_steps,$(addprefix classrun-,$(CLASSRUN_CHECKS))); } & \
	wait
	@if [ -s $(BUILD)/logs/signoff.failed ]; then \
	  echo "signoff: failed: $$(tr '\n' ' ' < $(BUILD)/logs/signoff.failed)"; exit 1; fi
	@echo "signoff: every step passed"
