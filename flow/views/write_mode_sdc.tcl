# ============================================================================
# write_mode_sdc.tcl : constraints of one mode as the timer reads them
# ============================================================================

# ---------------------------------------------------------------- libraries
if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

# ---------------------------------------------------------------- design
# With the tree built, each port budget counts from the register nearest
# the mean clock arrival at the slow corner.
read_db $::env(SDC_SOURCE)
read_spef $::env(SDC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_INPUT)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- output
write_sdc $::env(SDC_OUTPUT)
