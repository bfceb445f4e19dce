# ============================================================================
# module_table.tcl : cell usage by module into a table
# ============================================================================

# Sourced by synth_modules.tcl, which sets usage_file, table_file, top and
# macro_cells.

# ---------------------------------------------------------------- cell kinds
proc cell_kind {ref macros} {
  if {$ref in $macros} { return macro }
  if {[string match DFF* $ref] || [string match SDF* $ref]} { return register }
  if {[string match ICG* $ref]} { return gate }
  return logic
}

# ---------------------------------------------------------------- own cells per module
# Each module's block lists its own cells by library cell, then its
# submodules with their instance counts. A line of any other form stops the
# run, so a change of the report's layout cannot drop cells unseen. Areas
# are printed to 0.001 um2, so each cell line may be off by half of that.
set fields {cells area registers register_area gates gate_area macros macro_area}
set modules {}
set module ""
set top_area ""
set usage [open $usage_file r]
while {[gets $usage line] >= 0} {
  if {[regexp {^=== (.+) ===$} $line -> name]} {
    set module [expr {$name eq "design hierarchy" ? "" : $name}]
    if {$module ne ""} {
      lappend modules $module
      foreach field $fields { set own($module,$field) 0 }
      set lines($module) 0
      set children($module) {}
    }
    continue
  }
  if {[regexp {^\s*$} $line]} { continue }
  if {[regexp {Chip area for top module '\\?(\S+)': ([0-9.]+)} $line -> name area]} {
    set top_area $area
    continue
  }
  if {$module eq ""} { continue }
  if {[regexp {^\s+\d+\s+-\s+(ports|port bits|submodules)$} $line]} { continue }
  if {[regexp {of which used for sequential elements} $line]} { continue }
  if {[regexp {Chip area for module '\\?(\S+)': ([0-9.]+)} $line -> name area]} {
    set stated($module) $area
    continue
  }
  if {[regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child]} {
    lappend children($module) $child $count
    continue
  }
  if {![regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> count area ref]} {
    error "unparsed line in $usage_file: $line"
  }
  if {$ref eq "cells"} { continue }
  switch [cell_kind $ref $macro_cells] {
    register { incr own($module,registers) $count
               set own($module,register_area) [expr {$own($module,register_area) + $area}] }
    gate     { incr own($module,gates) $count
               set own($module,gate_area) [expr {$own($module,gate_area) + $area}] }
    macro    { incr own($module,macros) $count
               set own($module,macro_area) [expr {$own($module,macro_area) + $area}] }
  }
  incr own($module,cells) $count
  incr lines($module)
  set own($module,area) [expr {$own($module,area) + $area}]
}
close $usage

if {$top_area eq ""} { error "no top module area in $usage_file" }
foreach module $modules {
  if {![info exists stated($module)] || abs($stated($module) - $own($module,area)) > 0.0005 * $lines($module)} {
    error "cells of $module do not add up to its stated area"
  }
}

# ---------------------------------------------------------------- instances
proc count_instances {module times} {
  global instances children
  if {![info exists instances($module)]} { set instances($module) 0 }
  incr instances($module) $times
  foreach {child count} $children($module) {
    count_instances $child [expr {$times * $count}]
  }
}
count_instances $top 1

# ---------------------------------------------------------------- table
# Figures are a module's own cells, not those of its submodules, times its
# instances, so the rows add up to the design.
set csv [open $table_file w]
puts $csv "module,instances,[join $fields ,]"
foreach field $fields { set sum($field) 0 }
set sum_lines 0
foreach module $modules {
  if {![info exists instances($module)]} { error "module $module is not below $top" }
  incr sum_lines [expr {$instances($module) * $lines($module)}]
  set row [list $module $instances($module)]
  foreach field $fields {
    set value [expr {$instances($module) * $own($module,$field)}]
    set sum($field) [expr {$sum($field) + $value}]
    lappend row [expr {[string match *area $field] ? [format %.3f $value] : $value}]
  }
  puts $csv [join $row ,]
}
set row [list total ""]
foreach field $fields {
  lappend row [expr {[string match *area $field] ? [format %.3f $sum($field)] : $sum($field)}]
}
puts $csv [join $row ,]
close $csv

if {abs($sum(area) - $top_area) > 0.0005 * $sum_lines} {
  error "module rows add up to $sum(area) um2, the design to $top_area um2"
}
