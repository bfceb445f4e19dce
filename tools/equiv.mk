# ============================================================================
# equiv.mk : netlist against RTL equivalence for each level
# ============================================================================

EQUIV_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL    ?= 1800
PYTHON        ?= python3

# ---------------------------------------------------------------- settings per level
EQUIV_CLOCKS_pps_lane    = clk
EQUIV_CLOCKS_pps_ctx     = clk
EQUIV_CLOCKS_pps_slice   = clk reg_clk

# A level whose RTL reads past the end of an array (SV-276 in the synthesis
# log) has x in its reference that the netlist fills with any value, and
# needs dont_care here.
EQUIV_GOLDEN_X_pps_lane  = free
EQUIV_GOLDEN_X_pps_ctx   = free
EQUIV_GOLDEN_X_pps_slice = free

# Scan is inserted in layout, so its outputs are taken off both designs and
# the test inputs are held low. The control rule is turned off with several
# clocks, and for a netlist with scan flops, because each SI pin is a reader
# behind another clock gate that the RTL lacks.
EQUIV_HOLD         = scan_en test_mode
EQUIV_SCAN_OUTPUTS = scan_out

# ---------------------------------------------------------------- libraries
# The SS views that synthesis maps to. Paths are resolved, because the
# checker refuses any path through a symbolic link.
EQUIV_CELL_LIBS = $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
                    $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))))
equiv_libs = $(realpath $(EQUIV_CELL_LIBS) $(foreach m,$(MACRO_$(1)),$(PLATFORM_DIR)/lib/NLDM/$(m).lib))

# ---------------------------------------------------------------- equivalence
# make equiv-LEVEL [NETLIST=file] [SYNTH_NETLIST=file] [SWAP_GATE=first|INSTANCE]
#
# Without NETLIST the synthesis netlist is checked, and rebuilt first if its
# inputs changed. A layout netlist is checked through the synthesis netlist
# that the layout started from. The work folder is the real path behind
# build/, as the checker follows no symbolic link.
equiv-%: $(if $(NETLIST),,$(BUILD)/%/synth.v) FORCE
	@echo "equivalence: $* against $(abspath $(or $(NETLIST),$(BUILD)/$*/synth.v))"
	@LEVEL=$* \
	WORK=$(shell realpath -m $(BUILD))/$*/equiv \
	NETLIST=$(abspath $(or $(NETLIST),$(BUILD)/$*/synth.v)) \
	SYNTH_NETLIST=$(abspath $(or $(SYNTH_NETLIST),$(BUILD)/$*/synth.v)) \
	RTL_FILES="$(abspath $(RTL_$*))" \
	LIBERTY="$(call equiv_libs,$*)" \
	BLACKBOXES="$(BLACKBOX_$*)" \
	CLOCKS="$(EQUIV_CLOCKS_$*)" \
	GOLDEN_X=$(EQUIV_GOLDEN_X_$*) \
	HOLD="$(EQUIV_HOLD)" \
	SCAN_OUTPUTS="$(EQUIV_SCAN_OUTPUTS)" \
	THREADS=$(EQUIV_THREADS) \
	WALL=$(EQUIV_WALL) \
	SWAP_GATE="$(SWAP_GATE)" \
	SYNTH_EXE=$(SYNTH_EXE) \
	EQUIV_EXE=$(EQUIV_EXE) \
	PYTHON=$(PYTHON) \
	$(EQUIV_DIR)/check.sh

# ---------------------------------------------------------------- netlist against netlist
# make equiv-netlists-LEVEL GOLDEN=file NETLIST=file
#
# Proves two netlists of a level equal register by register. The library
# clock gates are taken as enables, because two syntheses share their gates
# out differently.
equiv-netlists-%: FORCE
	@test -n "$(GOLDEN)" && test -n "$(NETLIST)" || { echo "equivalence: give GOLDEN and NETLIST"; exit 1; }
	@echo "equivalence: $* $(abspath $(NETLIST)) against $(abspath $(GOLDEN))"
	@LEVEL=$* \
	WORK=$(shell realpath -m $(BUILD))/$*/equiv_netlists \
	GOLDEN=$(abspath $(GOLDEN)) \
	NETLIST=$(abspath $(NETLIST)) \
	RTL_FILES="$(abspath $(RTL_$*))" \
	LIBERTY="$(call equiv_libs,$*)" \
	BLACKBOXES="$(BLACKBOX_$*)" \
	CLOCKS="$(EQUIV_CLOCKS_$*)" \
	HOLD="$(EQUIV_HOLD)" \
	THREADS=$(EQUIV_THREADS) \
	WALL=$(EQUIV_WALL) \
	SYNTH_EXE=$(SYNTH_EXE) \
	EQUIV_EXE=$(EQUIV_EXE) \
	$(EQUIV_DIR)/netlists.sh
