# ============================================================================
# flat_timing.tcl : slice timed flat across the partition boundaries
# ============================================================================

# One session for one mode and one corner (FLAT_MODE, FLAT_CORNER), so that a
# corner's parasitics and clock latencies never mix with the other's.
set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set stage     $::env(FLAT_STAGE)
set build     $::env(FLAT_BUILD)
set clocks    $::env(FLAT_CLOCKS)
set platform  $::env(PLATFORM_DIR)
set report    [open $::env(FLAT_REPORT) w]
set ::env(SIGNOFF_MODE) $mode

proc line {text} {
  puts $::report $text
  puts $text
}

# ---------------------------------------------------------------- libraries
set process [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_2*]]
    if {[llength $found] == 0} {
      line "MISS  not available: $group ${vt}VT $process Liberty in $platform/lib/NLDM"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# ---------------------------------------------------------------- netlists
foreach level {pps_lane pps_ctx pps_slice} {
  set netlist $build/$level/$stage.v
  if {![file exists $netlist]} {
    line "MISS  not available: $netlist"
    exit 1
  }
  read_verilog $netlist
}
link_design pps_slice

# ---------------------------------------------------------------- parasitics
# Each partition's parasitics go onto every copy of it. Without them the
# paths carry pin loads only.
set instances {pps_lane {u_lane0 u_lane1 u_lane2 u_lane3} pps_ctx {u_ctx} pps_slice {{}}}
set parasitics $::env(FLAT_PARASITICS)
if {$parasitics eq "none"} {
  line "info  no parasitics: pin loads only"
} else {
  foreach {level copies} $instances {
    set spef $parasitics/$level/parasitics/$::env(FLAT_SPEF_CORNER).spef
    if {![file exists $spef]} {
      line "MISS  not available: $spef"
      exit 1
    }
    foreach copy $copies {
      if {$copy eq ""} {
        read_spef $spef
      } else {
        read_spef -path $copy $spef
      }
    }
  }
}
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}

# ---------------------------------------------------------------- constraints
# The top's constraints hold the flat slice. The SRAM views are typical only,
# so their cells get the 10 % derate that the partitions' constraints give.
read_sdc $::env(FLAT_SDC)
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- results
# The port budgets follow the mean clock arrival of the level's registers,
# which sign-off takes over the top's own registers, with the partitions as
# blocks. Here every partition register counts as well and moves that mean
# by about 90 ps at FF, so port paths are printed for information only and
# the verdict covers the paths between registers and macros, across the
# partition boundaries.
line [format "info  with port paths: setup %.1f hold %.1f (judged by each level's own sign-off run)" \
  [worst_slack -max] [worst_slack -min]]
set_false_path -from [all_inputs]
set_false_path -to [all_outputs]
set setup [worst_slack -max]
set hold  [worst_slack -min]
line [format "RESULT mode %s corner %s stage %s setup %.1f hold %.1f setup_tns %.1f hold_tns %.1f clocks %s" \
  $mode $corner $stage $setup $hold [total_negative_slack -max] [total_negative_slack -min] $clocks]

report_checks -path_delay max -group_path_count 3 -digits 1 > $::env(FLAT_REPORT).setup
report_checks -path_delay min -group_path_count 3 -digits 1 > $::env(FLAT_REPORT).hold
close $report
