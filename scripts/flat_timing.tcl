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

# ---------------------------------------------------------------- port budgets
# The top's constraints count port budgets from the register nearest the
# mean clock arrival. In a flat session every partition register would join
# that mean, so each reference pin is replaced by the top's own register
# nearest the mean of the top's own registers, as the top's sign-off takes it.
set partitions {u_lane0/* u_lane1/* u_lane2/* u_lane3/* u_ctx/*}

proc top_reference_pin {clock} {
  set_propagated_clock [all_clocks]
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set inside 0
    foreach pattern $::partitions {
      if {[string match $pattern $name]} {
        set inside 1
        break
      }
    }
    if {$inside || [get_property [get_property $pin instance] is_macro]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    lappend arrivals [list $pin [expr {($early + $late) / 2.0}] $name]
  }
  if {[llength $arrivals] == 0} {
    line "MISS  clock $clock reaches none of the top's own registers"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
  set ranked [lmap entry $arrivals {list [expr {abs([lindex $entry 1] - $mean)}] [lindex $entry 2] [lindex $entry 0]}]
  set chosen [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  line [format "info  clock %s: port budgets from %s at %.1f ps, mean of %d top registers %.1f ps" \
    $clock [lindex $chosen 1] [expr {[lindex $chosen 0] + $mean}] [llength $arrivals] $mean]
  return [lindex $chosen 2]
}

proc top_reference_args {words} {
  set clock_at [lsearch -exact $words -clock]
  set pin_at   [lsearch -exact $words -reference_pin]
  if {$clock_at < 0 || $pin_at < 0} {
    return $words
  }
  set clock [lindex $words [expr {$clock_at + 1}]]
  if {![info exists ::top_reference($clock)]} {
    set ::top_reference($clock) [top_reference_pin $clock]
  }
  lset words [expr {$pin_at + 1}] $::top_reference($clock)
  return $words
}

foreach command {set_input_delay set_output_delay} {
  rename $command ::flat_$command
  proc $command {args} "::flat_$command {*}\[top_reference_args \$args\]"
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
# Port paths and paths between registers and macros across the partition
# boundaries are judged alike.
set setup [worst_slack -max]
set hold  [worst_slack -min]
line [format "RESULT mode %s corner %s stage %s setup %.1f hold %.1f setup_tns %.1f hold_tns %.1f clocks %s" \
  $mode $corner $stage $setup $hold [total_negative_slack -max] [total_negative_slack -min] $clocks]

report_checks -path_delay max -group_path_count 3 -digits 1 > $::env(FLAT_REPORT).setup
report_checks -path_delay min -group_path_count 3 -digits 1 > $::env(FLAT_REPORT).hold
close $report
