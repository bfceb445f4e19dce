# ============================================================================
# config.mk : flow settings of the lane partition
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/tools/tools.mk

# ---------------------------------------------------------------- design
export DESIGN_NAME                       = pps_lane
export DESIGN_NICKNAME                   = pps_lane
export PLATFORM                          = asap7
export LEVEL_BUILD                      ?= $(PROJECT_ROOT)/build/pps_lane
export WORK_HOME                        ?= $(LEVEL_BUILD)/orfs
export FLOW_COMMON                       = $(PROJECT_ROOT)/flow/common
export OPENROAD_EXE                      = $(PNR_EXE)
export NUM_CORES                         = $(PNR_THREADS)
export SYNTH_NETLIST_FILES               = $(LEVEL_BUILD)/synth.v
export SDC_FILE                         ?= $(PROJECT_ROOT)/constraints/pps_lane.sdc

# The flow is timed in the functional mode, with scan_en and test_mode held
# at 0. Left free, they keep the functional port budget, and their paths to
# the clock gates' test pins would hold up every repair, though both
# sign-off modes hold them by case analysis.
export SIGNOFF_MODE                     ?= func

# ---------------------------------------------------------------- libraries
# Timing at SS and FF. The first threshold named gives taps, ties and fill.
export ASAP7_USE_VT                      = LVT RVT SLVT
export CORNER                            = WC
export CORNERS                           = slow fast
export ADDITIONAL_LEFS                   = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS                   = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES                    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES                    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY                   = fakeregfile.*

# The platform sets its own list after this file, so the setting overrides
# it. DFFHQx4 has no scan twin, and scan flops and clock gates stay free
# for sizing.
override export DONT_USE_CELLS           = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# ---------------------------------------------------------------- floorplan
# floorplan.tcl writes outline, SRAM places and pins into FLOORPLAN_DEF.
export FLOORPLAN_DEF                     = $(LEVEL_BUILD)/outline.def
export MACRO_ROWS_HALO_X                 = 2.16
export MACRO_ROWS_HALO_Y                 = 1.08
export PRE_FLOORPLAN_TCL                 = $(FLOW_COMMON)/dont_use.tcl
export TAPCELL_TCL                       = $(FLOW_COMMON)/tapcell.tcl
export PDN_TCL                           = $(FLOW_COMMON)/pdn.tcl
export POST_FLOORPLAN_TCL                = $(FLOW_COMMON)/scan_swap.tcl
export MIN_ROUTING_LAYER                 = M2
export MAX_ROUTING_LAYER                 = M6

# ---------------------------------------------------------------- placement
export PLACE_DENSITY                     = 0.60

# The pins are placed with the floorplan, so the first global placement is
# the timing-driven one. Chains are stitched right after it, four on clk.
export POST_GLOBAL_PLACE_TCL             = $(FLOW_COMMON)/scan_stitch.tcl
export SCAN_CHAINS                       = clk:0,1,2,3
export TNS_END_PERCENT                   = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(PROJECT_ROOT)/flow/pps_lane/repair_margin.tcl

# ---------------------------------------------------------------- clock tree
# The tree starts at the clk pin, with the root gate moved beside it. The
# SRAM clock pins are off the tree while it is built and then hang on an
# earlier tap of it (design review R11), SRAM_CLOCK_LEAD ps ahead of their
# driving registers at FF, where hold binds. The tap buffer
# drives the SRAM's two 25 fF clock pins.
export ROOT_CLOCK_GATE                   = u_root_gate.u_icg
export PRE_CTS_TCL                       = $(FLOW_COMMON)/cts_setup.tcl
export CTS_ARGS                          = -sink_clustering_enable -repair_clock_nets -max_skew 30
export SRAM_CLOCK_LEAD                   = 50
export SRAM_CLOCK_CORNER                 = fast
export SRAM_CLOCK_BUFFER                 = BUFx16f_ASAP7_75t_R
export SRAM_TAP_DELAY                    = 20
export SRAM_TAP_WIRE_DELAY               = 0.1
export PORT_BUFFER_CELL                  = BUFx2_ASAP7_75t_L
# The scan stitch joins scan_in straight to a flop: buffer each port before the tree.
export SCAN_IN_PORT_BUFFERS              = 1

# Repair waits for the hook, which first reads the constraints again with
# the tree built, so that the port budgets follow it. Setup is repaired with
# a margin for the routes to come.
export SKIP_CTS_REPAIR_TIMING            = 1
export POST_CTS_TCL                      = $(FLOW_COMMON)/cts_repair.tcl
export LEVEL_SDC                         = $(SDC_FILE)
export CLOCK_REPORT                      = $(LEVEL_BUILD)/cts_clock.txt
export CTS_SETUP_MARGIN                  = 15
export HOLD_SLACK_MARGIN                 = 10
export ECO_SETUP_MARGIN                  = 15

# ---------------------------------------------------------------- global route
# M5 and M6 carry no cell pin, so they keep less capacity back than M2 to
# M4. Over the SRAM rows M6 is the only horizontal layer, and the long nets
# that cross a bank pair have no other way. Timing is not repaired on the
# global routes: the ECO round repairs it on the extracted, routed database.
export PRE_GLOBAL_ROUTE_TCL              = $(FLOW_COMMON)/grt_setup.tcl
export SKIP_INCREMENTAL_REPAIR           = 1
export GRT_LAYER_ADJUSTMENTS             = M2-M4 0.25 M5 0.15 M6 0.10
