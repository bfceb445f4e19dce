# ============================================================================
# write_top_views.tcl : abstract and timing model of the slice top
# ============================================================================

set corner $::env(VIEW_CORNER)

# ---------------------------------------------------------------- libraries
# One corner at a time, as for the partitions' views. The partitions enter
# by their own view of this corner.
if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

# ---------------------------------------------------------------- design
read_db $::env(VIEW_SOURCE)

# The slice's SDC drives every input from a buffer and has no guard for it,
# and a change to it would rerun the layout. The timer has no command that
# takes a driving cell off, and set_drive 0 leaves it in place, so
# set_driving_cell is skipped while the SDC is read.
set dropped 0
rename ::set_driving_cell ::view_set_driving_cell
proc ::set_driving_cell {args} {
  incr ::dropped
}
read_sdc $::env(VIEW_SDC)
rename ::set_driving_cell {}
rename ::view_set_driving_cell ::set_driving_cell
puts "views: $dropped set_driving_cell left out of $::env(VIEW_SDC)"

# ---------------------------------------------------------------- parasitics
read_spef $::env(VIEW_SPEF)

# The built tree goes into the arcs, without the SDC's source latency or
# uncertainty, which the chip adds itself.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# ---------------------------------------------------------------- views
write_timing_model -library_name pps_slice_$corner $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
