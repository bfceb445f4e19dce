# ============================================================================
# targets.mk : own checks of scan, reset, flat timing and targets
# ============================================================================

include $(ROOT)/tools/checks.mk

CHECKS_DIR  := $(BUILD)/checks
SIGNOFF_OUT ?= $(BUILD)/signoff
DESIGN_DIR  ?= $(ROOT)/designs
# Plusargs that select a revision's bench runs (the class-run revision's
# +classrun).
REVISION_PLUSARGS ?=
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODELS := $(ROOT)/rtl/models/fakeregfile_128x64.sv $(ROOT)/rtl/models/fakeram_256x128.sv

# The checks read the final netlists once every level has one, and the
# placed netlists until then.
FINAL_NETLISTS = $(wildcard $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v))
CHECK_NETLIST ?= $(if $(filter 3,$(words $(FINAL_NETLISTS))),final,place)

partition_netlists = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(1).v)

.PHONY: xcheck flat-timing flat-timing-place targets

# ---------------------------------------------------------------- scan shift
# Every chain of the level, at the top through the partitions' netlists.
scan-sim-%:
	@python3 $(ROOT)/scripts/scan_sim.py --level $* --netlist $(BUILD)/$*/$(CHECK_NETLIST).v \
	  $(if $(filter pps_slice,$*),--partition $(call partition_netlists,$(CHECK_NETLIST))) \
	  --cell-models $(CELL_MODELS) --macro-models $(SRAM_MODELS) --work $(CHECKS_DIR)/scan/$* \
	  --simulator '$(call SIM_NETLIST_CMD,{files},{top},1)'

# ---------------------------------------------------------------- unknown outputs
# make xcheck runs the RTL, make xcheck-place and xcheck-final the netlists.
XCHECK_ARGS = --root $(ROOT) --cell-models $(CELL_MODELS) --macro-models $(SRAM_MODELS) \
              --testbench $(ROOT)/scripts/xcheck_tb.sv --simulator '$(call SIM_NETLIST_CMD,{files},{top},1)'

xcheck:
	@python3 $(ROOT)/scripts/xcheck.py $(XCHECK_ARGS) --design $(DESIGN_DIR)/pps_slice.json \
	  --work $(CHECKS_DIR)/xcheck/rtl

xcheck-%:
	@python3 $(ROOT)/scripts/xcheck.py $(XCHECK_ARGS) --netlist $(BUILD)/pps_slice/$*.v \
	  --partition $(call partition_netlists,$*) --work $(CHECKS_DIR)/xcheck/$*

# ---------------------------------------------------------------- flat timing
# Final netlists with the sign-off run's parasitics and propagated clocks.
# flat-timing-place is the estimate on the placed netlists, with wires
# estimated from placement and ideal clocks.
FLAT_ARGS = --build $(BUILD) --sdc $(SDC_pps_slice) --platform $(PLATFORM_DIR) \
            --script $(ROOT)/scripts/flat_timing.tcl --timer '$(PNR_CMD)'

flat-timing:
	@python3 $(ROOT)/scripts/flat_timing.py $(FLAT_ARGS) --stage final --parasitics $(SIGNOFF_OUT) \
	  --spef-corners slow=SS,fast=FF --clocks propagated --work $(CHECKS_DIR)/flat/final

PLACE_SPEF_DIR := $(CHECKS_DIR)/flat/place/parasitics

SPEF_LEFS_pps_lane  = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SPEF_LEFS_pps_ctx   = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SPEF_LEFS_pps_slice = $(VIEW_DIR)/pps_lane.lef $(VIEW_DIR)/pps_ctx.lef
SPEF_LIBS_pps_lane  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
SPEF_LIBS_pps_ctx   = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
SPEF_LIBS_pps_slice = $(VIEW_DIR)/pps_lane_slow.lib $(VIEW_DIR)/pps_ctx_slow.lib

# The platform has one set of wire figures, so the fast corner takes the
# slow corner's estimate. A level that cannot be estimated leaves no file,
# and the timing run then reports it as not available.
define place_spef
	@mkdir -p $(PLACE_SPEF_DIR)/$(1)/parasitics
	@rm -f $(PLACE_SPEF_DIR)/$(1)/parasitics/*.spef
	@PLATFORM_DIR=$(PLATFORM_DIR) SPEF_DEF=$(BUILD)/$(1)/place.def SPEF_LEFS="$(SPEF_LEFS_$(1))" \
	  SPEF_LIBS="$(SPEF_LIBS_$(1))" SPEF_OUT=$(PLACE_SPEF_DIR)/$(1)/parasitics/slow.spef \
	  $(PNR_CMD) $(ROOT)/scripts/placement_spef.tcl > $(PLACE_SPEF_DIR)/$(1)/estimate.log 2>&1 \
	  && cp $(PLACE_SPEF_DIR)/$(1)/parasitics/slow.spef $(PLACE_SPEF_DIR)/$(1)/parasitics/fast.spef || true

endef

flat-timing-place:
	$(foreach level,$(LEVELS),$(call place_spef,$(level)))
	@python3 $(ROOT)/scripts/flat_timing.py $(FLAT_ARGS) --stage place --parasitics $(PLACE_SPEF_DIR) \
	  --clocks ideal --estimate --work $(CHECKS_DIR)/flat/place

# ---------------------------------------------------------------- targets
targets:
	@python3 $(ROOT)/scripts/check_targets.py --build $(BUILD) --stage $(CHECK_NETLIST) \
	  --signoff $(SIGNOFF_OUT) --idle $(CHECKS_DIR)/power

# ---------------------------------------------------------------- idle power
# Sign-off's power check covers one window, the workload. The idle window
# is simulated on the same netlists and timed with the same parasitics here;
# make targets then sets it against sign-off's full load.
IDLE_SIGNOFF = $(if $(filter final,$(CHECK_NETLIST)),$(SIGNOFF_OUT),none)

.PHONY: idle-power
idle-power:
	@python3 $(ROOT)/scripts/idle_power.py --root $(ROOT) --design $(DESIGN_DIR)/pps_slice.json \
	  --build $(BUILD) --stage $(CHECK_NETLIST) --signoff $(IDLE_SIGNOFF) --views $(VIEW_DIR) \
	  --platform $(PLATFORM_DIR) --cell-models $(CELL_MODELS) --macro-models $(SRAM_MODELS) \
	  --wrapper $(ROOT)/scripts/power_window.sv --script $(ROOT)/scripts/window_power.tcl \
	  --corner TT --work $(CHECKS_DIR)/power --timer '$(PNR_CMD)' --plusargs '$(REVISION_PLUSARGS)' \
	  --rtl-sim '$(call SIM_CHECK_CMD,{files},{top},1)' \
	  --gate-sim '$(call SIM_NETLIST_CMD,{files},{top},1) $(call SIM_RANDOM_START,1)'
