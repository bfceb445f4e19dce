# ============================================================================
# config.mk : flow settings of the slice top level
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/tools/tools.mk
include $(PROJECT_ROOT)/tools/slice_layout.mk

# ---------------------------------------------------------------- design
export DESIGN_NAME          = pps_slice
export DESIGN_NICKNAME      = pps_slice
export PLATFORM             = asap7
export LEVEL_BUILD          = $(PROJECT_ROOT)/build/pps_slice
export WORK_HOME           ?= $(LEVEL_BUILD)/orfs
export FLOW_COMMON          = $(PROJECT_ROOT)/flow/common
export FLOW_TOP             = $(PROJECT_ROOT)/flow/pps_slice
export OPENROAD_EXE         = $(PNR_EXE)
export NUM_CORES            = $(PNR_THREADS)
export SYNTH_NETLIST_FILES  = $(LEVEL_BUILD)/synth.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/pps_slice.sdc

# The flow is timed in the functional mode, with scan_en and test_mode held
# at 0. Left free, they keep the functional budget of half a period, and
# their paths hold up every setup repair, though no sign-off mode times
# them at the functional period. Hold is repaired with them free.
export SIGNOFF_MODE        ?= func

# ---------------------------------------------------------------- libraries
# The lanes and the context partition are hardened blocks, read as their
# abstracts and one timing view per corner.
export VIEW_DIR            ?= $(PROJECT_ROOT)/build/views
export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC
export CORNERS              = slow fast
export ADDITIONAL_LEFS      = $(VIEW_DIR)/pps_lane.lef $(VIEW_DIR)/pps_ctx.lef
export ADDITIONAL_LIBS      = $(VIEW_DIR)/pps_lane_slow.lib $(VIEW_DIR)/pps_ctx_slow.lib
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(VIEW_DIR)/pps_lane_slow.lib $(VIEW_DIR)/pps_ctx_slow.lib
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(VIEW_DIR)/pps_lane_fast.lib $(VIEW_DIR)/pps_ctx_fast.lib

# The partitions' GDS is merged into the top's. Their SRAMs have no layout.
export ADDITIONAL_GDS       = $(PROJECT_ROOT)/build/pps_lane/final.gds $(PROJECT_ROOT)/build/pps_ctx/final.gds
export GDS_ALLOW_EMPTY      = fake.*

override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# ---------------------------------------------------------------- floorplan
# floorplan.tcl writes die, partition places and pins into FLOORPLAN_DEF.
export FLOORPLAN_DEF        = $(LEVEL_BUILD)/outline.def
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08

# The macro placer leaves the partitions where the floorplan put them, but
# still lays soft placement blockages around them from this halo. The
# platform's 10 um would cover the channels, so it equals the keep-out.
export MACRO_PLACE_HALO     = 1.08 1.08
export POST_FLOORPLAN_TCL   = $(FLOW_TOP)/test_enable.tcl
export TAPCELL_TCL          = $(FLOW_TOP)/tapcell.tcl
export POST_TAPCELL_TCL     = $(FLOW_TOP)/regions.tcl
export PDN_TCL              = $(FLOW_TOP)/pdn.tcl
export MIN_ROUTING_LAYER    = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER    = M7

# ---------------------------------------------------------------- power grid
# Feed points of the chip grid on M9, for the drop analysis.
export POWER_FEED_PITCH     = 50.0
export POWER_FEED_PAD       = 16.0
export POWER_FEED_FILE      = $(LEVEL_BUILD)/power_sources.toml
export POST_PDN_TCL         = $(FLOW_TOP)/power_feed.tcl

# ---------------------------------------------------------------- placement
export PLACE_DENSITY        = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_TOP)/release_regions.tcl
export SCAN_CHAINS          = clk:20,21,22,23 reg_clk:24
export TNS_END_PERCENT      = 100

# ---------------------------------------------------------------- clock tree
# One tree from the clk port to the top's registers, clock gates and the
# five partition clock pins, balanced with the insertion delay that each
# partition's view gives its pin, and one from reg_clk. The root clock
# gate ahead of the top's own registers is copied into each quarter of the
# die first. Repair waits for the hook, which first reads the constraints
# again with the tree built.
export PRE_CTS_TCL          = $(FLOW_TOP)/cts_setup.tcl
export TOP_ROOT_GATE        = u_root_gate.u_icg
export CTS_ARGS             = $(PNR_SLICE_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(FLOW_TOP)/cts_repair.tcl
export TOP_SDC              = $(SDC_FILE)
export CLOCK_REPORT         = $(LEVEL_BUILD)/cts_clock.txt
export CTS_SETUP_MARGIN     = 15
export HOLD_SLACK_MARGIN    = 10

# ---------------------------------------------------------------- routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_TOP)/grt_setup.tcl
export ROUTING_ADJUSTMENT_LOW   = 0.2
export ROUTING_ADJUSTMENT_HIGH  = 0.05
export ECO_SETUP_MARGIN     = 5

# ---------------------------------------------------------------- reports
# M8 and M9 have no resistance in the platform, which stops the drop
# analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(FLOW_TOP)/layer_rc.tcl
