# ============================================================================
# cts_setup.tcl : root gate, SRAM clocks and port buffers before the tree
# ============================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------- clock wires
# The platform's clock wire figure (51 ohm/um) is that of the lower layers.
# The trunks are routed on M4 to M6, so the tree is estimated with M5's
# figure (19 ohm/um).
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- root gate
# The partition's clock gate stands at the clock pin and is fixed there,
# because the tree builder would otherwise move it to the middle of its
# registers.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box   [$clock_pin getBBox]
set core      [$block getCoreArea]
set gate      [$block findInst $::env(ROOT_CLOCK_GATE)]
if {$gate eq "NULL"} {
  utl::error FLW 940 "No root clock gate $::env(ROOT_CLOCK_GATE)."
}
set gate_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$gate getMaster] getWidth] / 2}]
if {[$pin_box yMin] <= [$core yMin]} {
  set gate_y [$core yMin]
} else {
  set gate_y [expr {[$core yMax] - [[$gate getMaster] getHeight]}]
}
$gate setLocation $gate_x $gate_y
detailed_placement
$gate setPlacementStatus FIRM
lassign [$gate getLocation] gate_x gate_y
utl::info FLW 941 [format "Root clock gate at %.3f %.3f um." \
  [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]]

# ---------------------------------------------------------------- SRAM clock pins
# The SRAM clock pins are taken off their net before the tree is built, so
# the builder does not balance them with the registers. sram_clock_taps.tcl
# hangs them on an earlier tap of the finished tree.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || ![get_property $pin is_clock]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 942 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree."

# ---------------------------------------------------------------- output port buffers
# The scan stitch joins the last register of a chain straight to its
# scan_out port, and repair can leave an inverter at a port. Every output
# gets a buffer that drives the port alone. The port keeps its net, whose
# name a DEF reader ties to the port, and the cells move to a new one.
set port_cell [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set iterms  [$net getITerms]
  set drivers {}
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || ([llength $iterms] == 1
      && [string match BUF* [[[[lindex $drivers 0] getInst] getMaster] getName]])} {
    continue
  }
  set name   [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set inner  [odb::dbNet_create $block "${name}_inner"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $port_cell "${name}_port_buffer"]
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 943 "Buffer added at output [$bterm getName]."
}

# ---------------------------------------------------------------- scan input buffers
# The scan stitch also joins each scan_in port straight to the first
# register of its chain, after the other inputs got their port buffers.
# Where SCAN_IN_PORT_BUFFERS is 1, each scan_in gets a buffer beside its
# pin that the port drives alone, so that no port meets logic whatever hold
# repair later puts there. The context partition leaves it unset: its
# layout is that of the earlier release, whose scan inputs all meet hold
# or repair buffers.
set scan_in_buffers [expr {[info exists ::env(SCAN_IN_PORT_BUFFERS)] && $::env(SCAN_IN_PORT_BUFFERS)}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {!$scan_in_buffers || [$bterm getIoType] ne "INPUT" || $net eq "NULL"
      || ![string match scan_in* [$bterm getName]]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1
      && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set name   [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set inner  [odb::dbNet_create $block "${name}_inner"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $port_cell "${name}_port_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 944 "Buffer added at input [$bterm getName]."
}
detailed_placement
