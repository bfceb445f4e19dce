# ============================================================================
# synth.tcl : gate synthesis of one partition or the top
# ============================================================================

set top      $::env(DESIGN_NAME)
set out_dir  $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------- libraries
# The first file sets the units. Macros come last so their views never shadow
# a standard cell.
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] 0]
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef -library $lef
}

# ---------------------------------------------------------------- cells
# Every flop must have a scan twin for the swap after floorplan (DFFHQN to
# SDFH), so the Q-output, set/reset and latch cells are barred. Scan flops are
# left to the swap, and the only clock gate is the one the RTL wrappers use.
set_dont_use {
  *x1p*_ASAP7*  *xp*_ASAP7*
  DFFHQx4_*  DFFLQx4_*  DFFASRHQNx1_*  DHLx*  DLLx*
  SDFH*  SDFL*
  ICGx2_*  ICGx3_*  ICGx4_*  ICGx5_*  ICGx*DC_*
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ---------------------------------------------------------------- registers
# Duplicated state and window registers look equal from reset on. Keep them,
# and keep every register's own polarity, so that names and values pair with
# the RTL in the equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------- clock gates
# Left alone, an inferred gate takes at most six registers. SYNTH_GATE_BITS
# lets a level put more behind each gate, for fewer gates.
set_clock_gating -cells ICGx1_ASAP7_75t_R
if {[info exists ::env(SYNTH_GATE_BITS)] && $::env(SYNTH_GATE_BITS) ne ""} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -max_bits $::env(SYNTH_GATE_BITS)
}

# ---------------------------------------------------------------- hierarchy
# A partition is built flat, because the grammar loop and the context-load
# mux cross the scan core's ports. At the top the partitions are hardened
# blocks and stay instances.
foreach module [split $::env(SYNTH_BLACKBOXES)] {
  read_rtl -blackbox $module
}

# ---------------------------------------------------------------- design
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT)

# ---------------------------------------------------------------- results
write_netlist $out_dir/synth.v
report_results                > $out_dir/synth_results.txt
report_cell_usage -flat       > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20  > $out_dir/synth_paths.txt

# Cells by threshold voltage
set by_vt [dict create LVT 0 RVT 0 SLVT 0]
set total 0
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
    dict incr by_vt ${vt}VT
    incr total
  }
}
set vt_report [open $out_dir/synth_vt.txt w]
dict for {vt count} $by_vt {
  puts $vt_report [format "%-5s %7d  %5.1f %%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
close $vt_report
