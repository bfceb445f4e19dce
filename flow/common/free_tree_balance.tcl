# ============================================================================
# free_tree_balance.tcl : port registers on the free clock delayed to the gated ones
# ============================================================================

# The pin strobes and the reset copy sit on the free clock, whose tree the
# builder balances on its own, while every other register hangs behind the
# root gate and its tree. The input port registers therefore see their
# clock about one root gate's delay before the output port registers, and
# sign-off bounds the spread of all port registers around their mean (5%
# of the period). Where FREE_TREE_BALANCE is set (ps), buffers of
# FREE_TREE_DELAY_CELL go one at a time between the clk port and the free
# tree, beside the clock pin, until the mean arrival of the free port
# registers comes within FREE_TREE_BALANCE of the gated ones' at
# FREE_TREE_CORNER, at most FREE_TREE_BUFFERS of them. The root gate stays
# on the port, so the gated tree does not move.

set block      [ord::get_db_block]
set corner     $::env(FREE_TREE_CORNER)
set delay_cell [[ord::get_db] findMaster $::env(FREE_TREE_DELAY_CELL)]
set gate       [$block findInst $::env(ROOT_CLOCK_GATE)]
set clock_term [$block findBTerm clk]

# True when a register's clock comes through the root gate. The walk goes
# up through buffers and clock gates to the port.
proc behind_root_gate {iterm gate} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {$inst eq $gate} {
      return 1
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return 0
}

# Clock pins of the registers at the ports: the first ones behind each
# input and the last ones before each output.
set port_registers {}
foreach start [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only] {
  set clock_pin [get_pins -quiet -of_objects [get_property $start instance] -filter "is_clock"]
  if {$clock_pin ne ""} {
    lappend port_registers $clock_pin
  }
}
foreach start [get_fanin -to [all_outputs] -flat -startpoints_only] {
  if {[get_property $start is_clock]} {
    lappend port_registers $start
  } elseif {[get_property $start direction] eq "output"} {
    set clock_pin [get_pins -quiet -of_objects [get_property $start instance] -filter "is_clock"]
    if {$clock_pin ne ""} {
      lappend port_registers $clock_pin
    }
  }
}
set free_pins  {}
set gated_pins {}
foreach pin [lsort -unique $port_registers] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match ICG* $cell] || [string match fake* $cell]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    continue
  }
  if {[behind_root_gate $iterm $gate]} {
    lappend gated_pins $pin
  } else {
    lappend free_pins $pin
  }
}
if {[llength $free_pins] == 0 || [llength $gated_pins] == 0} {
  utl::error FLW 970 "Port registers: [llength $free_pins] on the free clock, [llength $gated_pins] behind the root gate."
}

set pin_box [[lindex [$clock_term getBPins] 0] getBBox]
set added 0
while 1 {
  set free_mean  [mean_arrival $free_pins $corner]
  set gated_mean [mean_arrival $gated_pins $corner]
  set gap [expr {$gated_mean - $free_mean}]
  utl::info FLW 971 [format "Port registers at %s: %d free at %.1f ps, %d gated at %.1f ps, gap %.1f ps, %d delay buffers." \
    $corner [llength $free_pins] $free_mean [llength $gated_pins] $gated_mean $gap $added]
  if {$gap <= $::env(FREE_TREE_BALANCE) || $added >= $::env(FREE_TREE_BUFFERS)} {
    break
  }

  # The new buffer takes every load of the port's net but the root gate.
  set port_net [$clock_term getNet]
  set inner    [odb::dbNet_create $block "clk_free_delay_$added"]
  $inner setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    if {[$iterm getInst] ne $gate} {
      $iterm disconnect
      $iterm connect $inner
    }
  }
  set buffer [odb::dbInst_create $block $delay_cell "clk_free_delay_buffer_$added"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $inner
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  incr added
  estimate_parasitics -placement
}
