# ============================================================================
# synth_modules.tcl : synthesis with kept hierarchy for area by module
# ============================================================================

# The production script runs unchanged, so libraries, cell bars, register
# policy, clock gating and effort are the same. -across lets logic be
# optimised over module borders as in the flat build, and the cells are then
# grouped into the modules they came from.
set_keep_hierarchy -all -across
source [file join [file dirname [info script]] synth.tcl]

set usage_file $out_dir/synth_modules.txt
set table_file $out_dir/modules.csv
report_cell_usage > $usage_file

set macro_cells {}
foreach lib $::env(MACRO_LIBS) {
  lappend macro_cells [file rootname [file tail $lib]]
}

source [file join [file dirname [info script]] module_table.tcl]

