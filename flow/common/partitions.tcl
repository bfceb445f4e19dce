# ============================================================================
# partitions.tcl : partition outlines and shared pin rows
# ============================================================================

# ---------------------------------------------------------------- outlines
# Lanes 0 and 1 stand side by side over the context partition and lanes 2
# and 3 mirrored (MX) under it, so the context partition is as wide as two
# lanes and the gap between them. Lane width plus gap is a whole number of
# M5 tracks, so that ctx_ pins line up on both sides of the channel.
set lane_width     130.464
set lane_height    100.17
set lane_gap        12.0
set ctx_width      [expr {2 * $lane_width + $lane_gap}]
set ctx_height     123.12

# Die to core: room on the pin edges for vias up to the layers that cross
# the SRAMs, with no row that could hold an untapped cell.
set core_margin_x    2.16
set core_margin_y    1.08

# ---------------------------------------------------------------- ctx_ pin row
# The lane's ctx_ pins and the context partition's ctxN_ pins share this
# order and pitch, counted from the lane's west edge.
set ctx_row_start   30.0
set ctx_row_pitch    0.192
set ctx_row_fields  {req_valid req_write req_slot req_data rsp_valid rsp_write rsp_data}

# ---------------------------------------------------------------- pin helpers
# Port names that match a pattern, buses in bit order.
proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend found [list [regsub {\[\d+\]$} $name ""] $bit $name]
    }
  }
  return [lmap entry [lsort -index 1 -integer [lsort -index 0 $found]] {lindex $entry 2}]
}

# Places ports in a row along one die edge, from start at the given pitch
# (um). Each pin goes onto the nearest free track of its layer.
proc place_pin_row {ports edge start pitch layer} {
  set die [[ord::get_db_block] getDieArea]
  set width  [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set position $start
  foreach port $ports {
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position $height] }
      west  { set location [list 0 $position] }
      east  { set location [list $width $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

# The ports of one lane's context interface in row order.
proc ctx_row_ports {prefix} {
  global ctx_row_fields
  set ports {}
  foreach field $ctx_row_fields {
    lappend ports {*}[ports_matching "${prefix}${field}*"]
  }
  return $ports
}

# Every port must have a place before the floorplan is written.
proc check_pins_placed {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set status NONE
    foreach bpin [$bterm getBPins] {
      set status [$bpin getPlacementStatus]
    }
    if {$status ni {PLACED FIXED FIRM LOCKED COVER}} {
      utl::error FLW 901 "Port [$bterm getName] has no place."
    }
  }
}
