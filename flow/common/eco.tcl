# ============================================================================
# eco.tcl : timing and design repair round on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block  [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

# ---------------------------------------------------------------- parasitics
# The platform has one set of extraction rules, read for both corners.
proc extract_both_corners {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set_propagated_clock [all_clocks]
}

# The constraints of one mode; an empty mode leaves the test controls free.
# Case analysis outlives a new read_sdc, so it is taken off the inputs
# first. The parasitics are read again, because a load set after them is
# timed wrongly until then.
proc read_constraints {mode} {
  if {$mode eq ""} {
    unset -nocomplain ::env(SIGNOFF_MODE)
    foreach port [all_inputs] {
      catch {unset_case_analysis $port}
    }
  } else {
    set ::env(SIGNOFF_MODE) $mode
  }
  read_sdc $::env(LEVEL_SDC)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco.spef
  }
  set_propagated_clock [all_clocks]
}

proc slack_line {label} {
  format "%-8s setup %7.1f %7.1f ps  hold %7.1f %7.1f ps (slow, fast)" $label \
    [worst_slack -max -corner slow] [worst_slack -max -corner fast] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast]
}

define_process_corner -ext_model_index 0 X
extract_both_corners
set timing_mode $::env(SIGNOFF_MODE)
read_constraints $timing_mode
puts $report [slack_line before]

# ---------------------------------------------------------------- repair
# Every cell but the fill is recorded first, so that new, resized and moved
# cells and their nets can be found after the repair.
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus]]
}

global_route -start_incremental

# Slew and load are repaired with scan_en and test_mode free. In the
# functional mode their nets are constant and go unseen, but sign-off's
# shift mode holds them to the same limits.
read_constraints ""
repair_design
read_constraints $timing_mode
repair_timing -setup -repair_tns 100

# Hold buffers go on the driver of a shared net, so without a setup margin
# they took the context partition's worst setup path from 29.8 ps to 0.6 ps.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
  {*}[env_var_or_empty PNR_HOLD_REPAIR_ARGS]

# Only new and resized cells move in legalization: every other cell is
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
set nets {}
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

extract_both_corners
puts $report [slack_line after]
close $report

orfs_write_db $::env(ECO_OUTPUT)
