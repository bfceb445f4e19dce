# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================
# Run as 'make -j 4 ci': the three levels' function checks and the lane flow
# go side by side, the slice's function check first.

CI_DIR      := $(BUILD)/ci
CI_FUNCTION ?= lock,design,bench,mutants,coverage
CI_STEPS    := ci-function-pps_slice ci-function-pps_lane ci-function-pps_ctx ci-classrun \
               ci-flow ci-early-pps_lane ci-equiv ci-floorplan ci-early-pps_ctx ci-early-pps_slice

# ---------------------------------------------------------------- cores
# The slice's mutant runs are the longest step, so the slice gets twice a
# partition's cores. A function run compiles its simulation model on at
# most four cores, and on fewer when given fewer, which would lengthen the
# partitions' runs. The early runs are short and time six mode and corner
# pairs on one core each.
CI_CORES_pps_lane  ?= 4
CI_CORES_pps_ctx   ?= 4
CI_CORES_pps_slice ?= 8
CI_CORES_EARLY     ?= 3

.PHONY: ci $(CI_STEPS)

ci: $(CI_STEPS)
	@echo "ci: every check passed"

# ---------------------------------------------------------------- function
# Lock, design description, testbench, mutants and coverage at every level. The rules
# are written out, since make searches no pattern rule for a phony target.
define function_rule
ci-function-$(1):
	signoff run signoff/$(1).toml --only $$(CI_FUNCTION) -j $$(CI_CORES_$(1)) --out $$(CI_DIR)/function/$(1)
endef
$(foreach level,pps_lane pps_ctx pps_slice,$(eval $(call function_rule,$(level))))

# ---------------------------------------------------------------- class-run revision
# The patches applied to a copy, the modules rewritten for area proved
# equal to release 1.0, then the revision's lane configuration: its design
# description and every bench run on the patched RTL.
CI_CLASSRUN ?= lock,design,bench

ci-classrun:
	$(MAKE) --no-print-directory classrun-src
	$(MAKE) --no-print-directory classrun-module-equiv
	signoff run signoff/pps_lane_classrun.toml --only $(CI_CLASSRUN) -j $(CI_CORES_pps_lane) --out $(CI_DIR)/function/pps_lane_classrun

# ---------------------------------------------------------------- lane flow
# The main partition through placement, then the placement gate: an
# unconstrained endpoint, an unmatched constraint, an illegal macro or an
# unconnected supply pin fails it.
ci-flow:
	$(MAKE) --no-print-directory place-pps_lane
	$(MAKE) --no-print-directory check-place-pps_lane

# ---------------------------------------------------------------- equivalence
ci-equiv: ci-flow
	$(MAKE) --no-print-directory equiv-pps_lane NETLIST=$(BUILD)/pps_lane/place.v

# ---------------------------------------------------------------- early sign-off
# Constraints and taps on the placed lane, and constraints on the other
# levels' synthesized netlists.
ci-early-pps_lane: ci-flow
	signoff run signoff/pps_lane.toml --early $(BUILD)/pps_lane/place.def -j $(CI_CORES_EARLY) --out $(CI_DIR)/early/pps_lane

ci-early-pps_ctx:
	$(MAKE) --no-print-directory synth-pps_ctx
	signoff run signoff/pps_ctx.toml --early $(BUILD)/pps_ctx/synth.v -j $(CI_CORES_EARLY) --out $(CI_DIR)/early/pps_ctx

ci-early-pps_slice:
	$(MAKE) --no-print-directory synth-pps_slice
	signoff run signoff/pps_slice.toml --early $(BUILD)/pps_slice/synth.v -j $(CI_CORES_EARLY) --out $(CI_DIR)/early/pps_slice

# ---------------------------------------------------------------- floorplan targets
ci-floorplan: ci-flow
	$(MAKE) --no-print-directory check-floorplan-pps_lane

# ---------------------------------------------------------------- placement gate
# Unconstrained endpoints, constraints that match nothing, macros off the
# die, grid or overlapping, supply pins on no net, and illegal placement.
# CHECK_SDC replaces the constraints of the check alone, for a test on a
# faulty file, and leaves the placed database as it is.
CHECK_SDC ?=

check-place-%: $(BUILD)/%/place.odb
	@CHECK_DB=$< $(call orfs,$*) run RUN_SCRIPT=$(ROOT)/flow/common/check_place.tcl \
	  RUN_LOG_NAME_STEM=check_place $(if $(CHECK_SDC),SDC_FILE=$(CHECK_SDC)) \
	  > $(BUILD)/$*/check_place.log 2>&1; status=$$?; \
	grep "^CHECK" $(BUILD)/$*/check_place.log; \
	if grep -E "WARNING STA-[0-9]+.*(not found|matched no)" $(BUILD)/$*/check_place.log; then \
	  echo "CHECK FAIL a constraint matches nothing"; exit 1; fi; \
	grep -q "^CHECK done with 0 misses" $(BUILD)/$*/check_place.log || { tail -5 $(BUILD)/$*/check_place.log; exit 1; }; \
	test $$status -eq 0
