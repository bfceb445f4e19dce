# ============================================================================
# write_views.tcl : abstract and timing view of a partition
# ============================================================================

set design  $::env(DESIGN_NAME)
set corner  $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)

# The func views keep the name LEVEL_CORNER, which the top's flow reads.
# The hand-off names the other mode's views itself (LEVEL_shift_CORNER).
set view_name ${design}_$corner
if {[info exists ::env(VIEW_NAME)] && $::env(VIEW_NAME) ne ""} {
  set view_name $::env(VIEW_NAME)
}

# ---------------------------------------------------------------- libraries
# One corner a session. With both loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

# ---------------------------------------------------------------- design
read_db $::env(VIEW_SOURCE)

# The SDC is read with PPS_NO_DRIVER set, so it has no driving cell: one
# would be counted into every arc of the view.
if {![info exists ::env(PPS_NO_DRIVER)]} {
  utl::error FLW 930 "PPS_NO_DRIVER is not set; the view would carry the driving cell."
}
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# ---------------------------------------------------------------- parasitics
# Extracted parasitics once the partition is routed, else estimates from
# placement.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# A built tree goes into the arcs. The model must not also carry the
# SDC's source latency.
if {[info exists ::env(VIEW_PROPAGATED)] && $::env(VIEW_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# The top adds its own uncertainty to every check, so the view's arcs and
# minimum period carry none. With it, the lane's minimum period read 901.7 ps
# against its own paths' 874.1 ps.
set_clock_uncertainty 0 [all_clocks]

# ---------------------------------------------------------------- views
write_timing_model -library_name $view_name $out_dir/$view_name.lib

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
