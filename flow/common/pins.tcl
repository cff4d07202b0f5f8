# ============================================================================
# pins.tcl : rows of pins on the north and south edges
# ============================================================================

# Neighbouring pins alternate between the two vertical layers, so that pins
# of one layer stand 0.144 um apart: three M5 tracks or four M3 tracks.
set pin_layers  {M5 M3}
set pin_slot    0.072
set pin_length  0.400

# Nearest track of a layer's vertical grid, in um.
proc track_x {layer x} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin count step
  set index [expr {round(($x * $dbu - $origin) / double($step))}]
  set index [expr {max(0, min($count - 1, $index))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

# Places the named ports in one row centred at x_center (um) on the north or
# south edge of the die, in the order given; the first pin takes layer
# first_layer of pin_layers.
proc place_pin_row {names x_center edge {first_layer 0}} {
  global pin_layers pin_slot pin_length
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$tech getDbUnitsPerMicron]
  set die   [$block getDieArea]
  if {$edge eq "north"} {
    set y [expr {[$die yMax] / double($dbu) - $pin_length / 2}]
  } else {
    set y [expr {[$die yMin] / double($dbu) + $pin_length / 2}]
  }

  set start [expr {$x_center - ([llength $names] - 1) * $pin_slot / 2}]
  set index 0
  foreach name $names {
    set layer [lindex $pin_layers [expr {($index + $first_layer) % 2}]]
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    set x     [track_x $layer [expr {$start + $index * $pin_slot}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $width $pin_length]
    incr index
  }
}

# Bits lo to hi of a bus port, as names.
proc bus_bits {bus lo hi} {
  set names {}
  for {set bit $lo} {$bit <= $hi} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Width of a bus port of the design, from its bits.
proc bus_width {bus} {
  return [llength [get_ports "$bus\[*\]"]]
}
