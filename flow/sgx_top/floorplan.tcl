# ============================================================================
# floorplan.tcl : top outline, tile row, pins, port strip and grid
# ============================================================================

source flow/common/stage.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/sgx_top/tile_views.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_platform_lefs
read_lef $tile_lef
read_verilog $::env(FLOW_NETLIST)
link_design $level
read_flow_constraints
set_platform_rc

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_count  [swap_scan_flops $scan_enable]
puts "scan flops: $scan_count"

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# Tile k is the block instance g_tile[k].u_tile, whose brackets the
# database keeps escaped.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> k]} {
    lappend tiles [list $k $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]
if {[llength $tiles] != 8} {
  error "expected 8 tiles, found [llength $tiles]"
}

set tile_master [[lindex $tiles 0 1] getMaster]
set tile_width  [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# West to east: a 5 um margin, eight tiles on a pitch of the tile's width
# plus a channel of at most 10 um, and the same margin. Positions lie on the
# 0.432 um step, which keeps the sites and the M3 and M5 tracks of the
# tile's pins on the top's.
#
# South to north: the spine, the tile row and the port strip. The spine's
# height is set by its busiest cut, about 865 horizontal wires, at half of
# the M4 and M6 tracks (20.8 and 15.6 a um): 47.4 um, rounded up to rows.
# The strip's 16 rows (4.32 um) hold the 7,680 PE port buffers, each
# centred under its pins, one buffer every 1.15 um along a row.
set width_step    0.432
set row_height    0.270
set channel_max   10.0
set edge_margin   5.0
set core_margin_x 0.432
set core_margin_y 0.540
set spine_height  47.52
set strip_rows    16

set tile_pitch   [expr {$width_step * floor(($tile_width + $channel_max) / $width_step)}]
set tile_x0      [expr {$width_step * round($edge_margin / $width_step)}]
set tile_y       $spine_height
set tile_band    [expr {$row_height * ceil($tile_height / $row_height - 1e-6)}]
set strip_y      [expr {$tile_y + $tile_band + $row_height}]
set die_width    [expr {2 * $tile_x0 + 7 * $tile_pitch + $tile_width}]
set die_height   [expr {$strip_y + $strip_rows * $row_height + $core_margin_y}]

puts [format "tile %.3f x %.3f um, pitch %.3f um, channel %.3f um" \
  $tile_width $tile_height $tile_pitch [expr {$tile_pitch - $tile_width}]]
puts [format "die %.3f x %.3f um, spine %.3f um, strip from %.3f um" \
  $die_width $die_height $spine_height $strip_y]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$die_width - $core_margin_x}] \
                   [expr {$die_height - $core_margin_y}]]
make_platform_tracks

# ----------------------------------------------------------------------------
# Tile row
# ----------------------------------------------------------------------------
# Unmirrored, since every tile's PE pins must lie under the same bits of the
# top's ports. The band of the row keeps no cell rows, and a blockage over
# it keeps the placer's cells out of the channels. One row on either side of
# the band stays empty too: the supply rail on a tile's edge cannot take a
# via stack next to the tile, and would feed its cells only from the
# channels.
foreach entry $tiles {
  lassign $entry k inst
  $inst setOrient R0
  $inst setLocation [um [expr {$tile_x0 + $k * $tile_pitch}]] [um $tile_y]
  $inst setPlacementStatus FIRM
}

foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= [um [expr {$tile_y - $row_height}]] && $y < [um $strip_y]} {
    odb::dbRow_destroy $row
  }
}
odb::dbBlockage_create $block 0 [um $tile_y] [um $die_width] [um [expr {$tile_y + $tile_band}]]

# ----------------------------------------------------------------------------
# PE pins (north)
# ----------------------------------------------------------------------------
# Each top pin stands straight above the tile pin that it serves, on the
# same layer.
set north_y [expr {$die_height - $pin_length / 2}]

foreach entry $tiles {
  set inst [lindex $entry 1]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {![string match pe_* [$mterm getName]]} {
      continue
    }
    set port  [lindex [[$iterm getNet] getBTerms] 0]
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [$shape getTechLayer]
    set box   [$iterm getBBox]
    set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name [$port getName] -layer [$layer getName] \
      -location [list $x $north_y] \
      -pin_size [list [expr {[$layer getWidth] / double($dbu)}] $pin_length]
  }
}

# ----------------------------------------------------------------------------
# Stream, gather, register port and clocks (south centre)
# ----------------------------------------------------------------------------
# One row centred on the die: the register port and the top's own chains,
# stream lanes 0 to 7, clk, lanes 8 to 15 and the gather port. The stream
# register, broadcast registers and merge root sit behind it.
set stream_west {}
set stream_east {}
for {set i 0} {$i < 16} {incr i} {
  set lane [concat \
    [bus_bits stream_valid $i $i] \
    [bus_bits stream_value [expr {8 * $i}] [expr {8 * $i + 7}]] \
    [bus_bits stream_coord [expr {16 * $i}] [expr {16 * $i + 15}]]]
  if {$i < 8} {
    lappend stream_west {*}$lane
  } else {
    lappend stream_east {*}$lane
  }
}

set register_port [concat reg_clk reg_rst_n reg_req reg_write \
  [bus_bits reg_addr 0 8] [bus_bits reg_wdata 0 15] \
  reg_ack [bus_bits reg_rdata 0 15]]
set top_chains [concat [bus_bits scan_in 64 71] [bus_bits scan_out 64 71]]
set gather     [concat [bus_bits gather_valid 0 1] [bus_bits gather_psum 0 31] \
                       [bus_bits gather_coord 0 31] gather_ready]

set centre [expr {$die_width / 2}]
place_pin_row [concat $register_port $top_chains $stream_west \
                      clk rst_n scan_en \
                      $stream_east stream_ready $gather] $centre south

# ----------------------------------------------------------------------------
# Tile chains (south)
# ----------------------------------------------------------------------------
# Chain 8k+c is tile k's chain c; its pins lie under the tile's own.
foreach entry $tiles {
  lassign $entry k inst
  set names {}
  set sum   0
  for {set c 0} {$c < 8} {incr c} {
    foreach bus {scan_in scan_out} {
      set box [[$inst findITerm "$bus\[$c\]"] getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
    lappend names "scan_in\[[expr {8 * $k + $c}]\]" "scan_out\[[expr {8 * $k + $c}]\]"
  }
  place_pin_row $names [expr {$sum / 16}] south
}

# ----------------------------------------------------------------------------
# Activation bus (west and east, M6)
# ----------------------------------------------------------------------------
# Centred on the spine, two M6 tracks apart.
set act_half [expr {$spine_height / 2}]
set act_low  [expr {$act_half - 17}]
set act_high [expr {$act_half + 17}]

set_io_pin_constraint -pin_names [concat act_in_valid [bus_bits act_in_data 0 255]] \
  -region left:$act_low-$act_high
set_io_pin_constraint -pin_names [concat act_out_valid [bus_bits act_out_data 0 255]] \
  -region right:$act_low-$act_high
place_pins -hor_layers M6 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port meets a buffer of the top before any tile pin. The buffers are
# kept as they are: timing repair would otherwise turn some into pairs of
# inverters. Clock ports are left to the clock tree, and the unread or tied
# ports of the top's own chains get theirs once the chains are stitched.
buffer_ports -inputs -outputs -buffer_cell $port_driver

foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Rows run up to the tile row, whose band has none, so no halo is cut.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0 -halo_width_y 0

# ----------------------------------------------------------------------------
# Port strip
# ----------------------------------------------------------------------------
# The buffers of one tile's PE pins, taken west to east, go to the strip's
# rows in turn, each centred under its pin. A buffer that meets a tap moves
# east past it. The short wires need no more than BUFx2. They are fixed and
# kept as they are until the route stage, whose hold step may grow them.
#
# A buffer into a tile input is a delay cell. These paths start at the mean
# clock arrival and end at a tile register clocked about as late, so at FF
# nearly each one needs some 10 ps of hold delay, which otherwise comes as a
# second cell beside the buffer.
set strip_row_list {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= [um $strip_y]} {
    lappend strip_row_list [list $y [$row getOrient]]
  }
}
set strip_row_list [lsort -integer -index 0 $strip_row_list]

set taps_in_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_in_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set strip_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
set site_width   [[[lindex [$block getRows] 0] getSite] getWidth]
set strip_count  0

foreach entry $tiles {
  set inst    [lindex $entry 1]
  set pending {}
  foreach iterm [$inst getITerms] {
    if {![string match pe_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set buffer [[lindex [[$iterm getNet] getITerms] 0] getInst]
    if {$buffer eq $inst} {
      set buffer [[lindex [[$iterm getNet] getITerms] 1] getInst]
    }
    set box [$iterm getBBox]
    if {[$iterm isInputSignal]} {
      set master $delay_master
    } else {
      set master $strip_master
    }
    lappend pending [list [expr {([$box xMin] + [$box xMax]) / 2}] $buffer $master]
  }

  set index 0
  foreach item [lsort -integer -index 0 $pending] {
    lassign $item x buffer master
    lassign [lindex $strip_row_list [expr {$index % $strip_rows}]] y orient
    set buffer_width [$master getWidth]
    set left [expr {$site_width * round(($x - $buffer_width / 2.0) / $site_width)}]
    if {[dict exists $taps_in_row $y]} {
      foreach tap [dict get $taps_in_row $y] {
        lassign $tap tap_left tap_right
        if {$left < $tap_right && $left + $buffer_width > $tap_left} {
          set left $tap_right
        }
      }
    }
    $buffer setDoNotTouch 0
    $buffer swapMaster $master
    $buffer setOrient $orient
    $buffer setLocation $left $y
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    incr index
    incr strip_count
  }
}
puts "port strip buffers: $strip_count"

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source flow/sgx_top/power_grid.tcl

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
save_stage floorplan
