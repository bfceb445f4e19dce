# ============================================================================
# eco.tcl : timing and design repair on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_TOP)/layer_rc.tcl
source $::env(FLOW_TOP)/grt_setup.tcl
source $::env(FLOW_TOP)/clock_report.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block  [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

# ---------------------------------------------------------------- parasitics
# The platform has one set of extraction rules, read for both corners.
proc extract_both_corners {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set_propagated_clock [all_clocks]
}

proc slack_line {label} {
  format "%-8s setup %7.1f %7.1f ps  hold %7.1f %7.1f ps (slow, fast)" $label \
    [worst_slack -max -corner slow] [worst_slack -max -corner fast] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast]
}

define_process_corner -ext_model_index 0 X
extract_both_corners eco_before
puts $report [slack_line before]

# ---------------------------------------------------------------- repair
# Every cell but the fill is recorded first, so that new, resized and moved
# cells and their nets can be found after the repair. Hold is repaired with
# the test controls free, as after the tree, so that shift paths are
# covered.
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus]]
}

global_route -start_incremental

# Slew and load are repaired with the test controls free. Under the
# functional mode's case analysis the scan enable tree is a constant net
# and was left alone, and sign-off found its scan-enable pins 15 ps over
# the slew limit.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls
repair_timing -setup -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN)

# ---------------------------------------------------------------- port buffers
# Repair after placement can take out the buffer between an input port and
# its logic (rg_req in run R7). Such a port gets a buffer back beside its
# pin, ahead of the hold repair.
set port_buffer BUFx3_ASAP7_75t_SL
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"
      || [$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell eq "" || ![get_property $cell is_buffer]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name [$bterm getName]_port -net_name [$bterm getName]_port
  puts $report "port     [$bterm getName] buffered"
}

unset_case_analysis $test_controls
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}[env_var_or_empty PNR_HOLD_REPAIR_ARGS]
set_case_analysis 0 $test_controls

# Only new and resized cells move in legalization; every other cell is
# locked while it runs.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "LOCKED"
      && [lindex [dict get $placed $name] 2] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets on a new, resized or moved cell lose their wires and are routed anew.
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    lassign [dict get $placed $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set removed 0
foreach name [dict keys $placed] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts $report [format "cells    %d new or resized, %d removed, %d nets rerouted" \
  [llength $changed] $removed [dict size $nets]]

dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# ---------------------------------------------------------------- route and fill
if {[dict size $nets] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before the last extraction, which drops the
# router's patches.
orfs_write_db $::env(ECO_OUTPUT)

extract_both_corners eco_after
puts $report [slack_line after]
close $report

write_clock_report $::env(ECO_CLOCK_REPORT) "clock tree of pps_slice after the ECO, extracted parasitics"
