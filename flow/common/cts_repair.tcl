# ============================================================================
# cts_repair.tcl : SRAM clock taps, constraints and repair after the tree
# ============================================================================

source $::env(FLOW_COMMON)/clock_report.tcl

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ---------------------------------------------------------------- SRAM clock taps
source $::env(FLOW_COMMON)/sram_clock_taps.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------- free tree
if {[info exists ::env(FREE_TREE_BALANCE)] && $::env(FREE_TREE_BALANCE) ne ""} {
  source $::env(FLOW_COMMON)/free_tree_balance.tcl
}

# ---------------------------------------------------------------- constraints
# The port budgets count from the registers' mean clock arrival, which
# exists only now.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
# Setup first, then hold, so that the hold buffers can be counted.
repair_timing_helper -setup -setup_margin $::env(CTS_SETUP_MARGIN)
set ::buffers_before_hold [count_buffers]
set ::hold_ends [hold_ends_by_kind $::env(HOLD_SLACK_MARGIN)]
repair_timing_helper -hold {*}[env_var_or_empty PNR_HOLD_REPAIR_ARGS]
set ::buffers_after_hold [count_buffers]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------- report
write_clock_report $::env(CLOCK_REPORT) \
  [expr {$::buffers_after_hold - $::buffers_before_hold}] $::hold_ends
