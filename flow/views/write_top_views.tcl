# ============================================================================
# write_top_views.tcl : abstract and timing model of the slice top
# ============================================================================

set corner    $::env(VIEW_CORNER)
set view_name pps_slice_$corner
if {[info exists ::env(VIEW_NAME)] && $::env(VIEW_NAME) ne ""} {
  set view_name $::env(VIEW_NAME)
}

# ---------------------------------------------------------------- libraries
# One corner at a time, as for the partitions' views. The partitions enter
# by their views of this corner in the view's mode (VIEW_PARTITION_LIBS).
# The flow's list names their func views in VIEW_DIR, which are skipped.
# The partitions are still read last, so the func model does not change.
if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
set flow_views [file normalize $::env(VIEW_DIR)]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {[file normalize [file dirname $lib]] ne $flow_views} {
    read_liberty $lib
  }
}
foreach lib $::env(VIEW_PARTITION_LIBS) {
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
write_timing_model -library_name $view_name $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
