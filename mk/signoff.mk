# ============================================================================
# signoff.mk : every level to GDS, then sign-off and own checks
# ============================================================================
# make signoff starts from whatever build/ holds, so that a clean checkout
# rebuilds every level. Each step runs even when an earlier one failed, and
# the summary names every failure; the target fails if any step did.

SIGNOFF_JOBS  ?= 14
SIGNOFF_STEPS := layouts signoff-partitions signoff-pps_slice \
                 scan-sim-pps_lane scan-sim-pps_ctx scan-sim-pps_slice xcheck-final \
                 flat-timing idle-power targets

.PHONY: signoff layouts signoff-partitions $(addprefix signoff-,$(LEVELS))

# ---------------------------------------------------------------- layouts
# Both partitions side by side, their views one corner a session, then the
# top on those views.
layouts:
	$(MAKE) --no-print-directory -j 2 final-pps_lane final-pps_ctx
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory final-pps_slice

# ---------------------------------------------------------------- sign-off
# The top's run takes most of the memory, so it runs alone, and it reads the
# partitions' reports under SIGNOFF_OUT.
define signoff_rule
signoff-$(1):
	signoff run signoff/$(1).toml -j $$(SIGNOFF_JOBS) --record --out $$(SIGNOFF_OUT)/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rule,$(level))))

# The two partitions side by side on half the jobs each.
signoff-partitions:
	$(MAKE) --no-print-directory -j 2 signoff-pps_lane signoff-pps_ctx SIGNOFF_JOBS=$$(( $(SIGNOFF_JOBS) / 2 ))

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
