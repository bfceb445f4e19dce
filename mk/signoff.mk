# ============================================================================
# signoff.mk : every level to GDS, then sign-off and own checks
# ============================================================================
# make signoff starts from whatever build/ holds, so that a clean checkout
# rebuilds every level. Each step runs even when an earlier one failed, and
# the summary names every failure; the target fails if any step did.

SIGNOFF_JOBS  ?= 8
SIGNOFF_STEPS := layouts signoff-pps_lane signoff-pps_ctx signoff-pps_slice \
                 scan-sim-pps_lane scan-sim-pps_ctx scan-sim-pps_slice xcheck-final \
                 flat-timing idle-power targets

.PHONY: signoff layouts $(addprefix signoff-,$(LEVELS))

# ---------------------------------------------------------------- layouts
# Both partitions side by side, their views one corner a session, then the
# top on those views.
layouts:
	$(MAKE) --no-print-directory -j 2 final-pps_lane final-pps_ctx
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory final-pps_slice

# ---------------------------------------------------------------- sign-off
# One whole run at a time, since a run takes most of the memory. The top's
# run reads the partitions' reports under SIGNOFF_OUT.
define signoff_rule
signoff-$(1):
	signoff run signoff/$(1).toml -j $$(SIGNOFF_JOBS) --record --out $$(SIGNOFF_OUT)/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rule,$(level))))

# ---------------------------------------------------------------- all steps
signoff:
	@mkdir -p $(BUILD)/logs
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/logs/$$step.log 2>&1; then \
	    result=passed; \
	  else \
	    result=FAILED; failed="$$failed $$step"; \
	  fi; \
	  echo "signoff: $$step $$result in $$(( $$(date +%s) - start )) s (build/logs/$$step.log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"
