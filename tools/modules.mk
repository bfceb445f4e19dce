# ============================================================================
# modules.mk : synthesis by module for area attribution
# ============================================================================

MODULES_SCRIPT ?= $(TOOLS_DIR)/synth_modules.tcl

# ---------------------------------------------------------------- area by module
# make modules-LEVEL writes build/LEVEL/modules/modules.csv, one row a
# module with its own cells, registers, clock gates and macros. It runs the
# production script with the hierarchy kept, in a folder of its own, so the
# flow's netlist is never touched.
modules-%: FORCE
	@echo "synthesis by module: $*"
	@mkdir -p $(BUILD)/$*/modules
	@DESIGN_NAME=$* SYNTH_DIR=$(BUILD)/$*/modules PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SDC_FILE=$(SDC_$*) RTL_FILES="$(RTL_$*)" \
	SYNTH_BLACKBOXES="$(BLACKBOX_$*)" \
	MACRO_LIBS="$(foreach m,$(MACRO_$*),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)" \
	MACRO_LEFS="$(foreach m,$(MACRO_$*),$(PLATFORM_DIR)/lef/$(m).lef)" \
	$(SYNTH_EXE) $(MODULES_SCRIPT) > $(BUILD)/$*/modules/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/modules/synth.log; exit 1; }
	@column -s, -t $(BUILD)/$*/modules/modules.csv
