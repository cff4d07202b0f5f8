# ============================================================================
# clock_trunk.tcl : the balanced clk trunk from the clk pin to the tile pins
# ============================================================================
# A mirrored binary tree over the eight tile pins, each node at the middle
# of the pins it serves, so that every pin sees the same cells and lengths.
# Names are clkbuf_trunk_* and clk_trunk_*; cells are fixed where placed.
# Lengths in um.

set trunk_root_cell  BUFx16f_ASAP7_75t_SL
set trunk_cell       BUFx12f_ASAP7_75t_SL
set trunk_tap_cell   BUFx12f_ASAP7_75t_SL
set trunk_spine_cell BUFx12f_ASAP7_75t_SL
set trunk_span       140.0
set trunk_root_y     0.5
set trunk_level_y    {1.0 16.0}
# The tile taps stand 15 um below the tile pins, halfway up the spine, so
# that each eighth point's branches run at a height of their own and each
# tap reaches its pin by one straight wire. With the taps at the pins
# (y = 46.1 um), those branches ran along the spine's top edge among the PE
# ports' wires, detoured round them, and took 22 to 28 ps from one tap to
# the next at sign-off; here 14 to 15 ps (record Clock 03, build b13).
set trunk_tap_y      31.0
set trunk_spine_dy   1.08

# Centre of an instance in um
proc trunk_centre {inst} {
  set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
  set box  [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Puts a trunk cell on the legal site nearest to centre x, y (database
# units) that no fixed cell covers, and fixes it there; the detailed
# placement then moves the placer's cells out of its way.
proc trunk_site {inst x y} {
  set block  [ord::get_db_block]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best ""
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set distance [expr {abs($row_y + $height / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  lassign [$best getOrigin] row_x row_y
  set site [[$best getSite] getWidth]
  set fixed {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] in {FIRM LOCKED COVER} || [$other isFixed]} {
      set box [$other getBBox]
      if {[$box yMax] > $row_y && [$box yMin] < $row_y + $height} {
        lappend fixed [list [$box xMin] [$box xMax]]
      }
    }
  }
  set start [expr {$row_x + $site * round(($x - $width / 2.0 - $row_x) / double($site))}]
  for {set step 0} {$step < 1000} {incr step} {
    foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      set free 1
      foreach span $fixed {
        if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$best getOrient]
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "trunk: no free site for [$inst getName]"
}

# A trunk buffer centred at x, y whose input joins net_in; returns its
# output net
proc trunk_buffer {name master_name x y net_in} {
  set block  [ord::get_db_block]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "trunk: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master clkbuf_trunk_$name]
  if {$inst eq "NULL"} {
    error "trunk: cannot create clkbuf_trunk_$name"
  }
  trunk_site $inst [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set net_out [odb::dbNet_create $block clk_trunk_$name]
  $net_out setSigType CLOCK
  lappend ::trunk_nets $net_out
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net_out
  lappend ::trunk_cells $inst
  return $net_out
}

# The chain from a node at x_from, y_from (its output net) to a child at
# x_to, y_to: repeaters at the child's height where the way is longer than
# trunk_span, then the child's buffer. Returns the child's output net.
proc trunk_link {name net x_from y_from x_to y_to master_name} {
  global trunk_span trunk_cell
  set way     [expr {abs($x_to - $x_from) + abs($y_to - $y_from)}]
  set repeats [expr {int(ceil($way / $trunk_span)) - 1}]
  for {set r 1} {$r <= $repeats} {incr r} {
    set x   [expr {$x_from + ($x_to - $x_from) * $r / ($repeats + 1.0)}]
    set net [trunk_buffer ${name}_r$r $trunk_cell $x $y_to $net]
  }
  trunk_buffer $name $master_name $x_to $y_to $net
}

# A node at x, y serving the pins (a list of {x iterm tile}), whose output
# net is net. Each level of nodes has a height of its own in
# trunk_level_y, so that no two levels run side by side along the spine.
# A tile's tap buffer stands below its pin and drives the pin alone.
proc trunk_node {name net x y pins depth} {
  global trunk_cell trunk_tap_cell trunk_tap_y trunk_level_y
  set half [expr {[llength $pins] / 2}]
  set child_y [lindex $trunk_level_y [expr {min($depth, [llength $trunk_level_y] - 1)}]]
  foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] \
          side {w e} {
    set child_x [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2.0}]
    if {[llength $part] == 1} {
      lassign [lindex $part 0] pin_x iterm tile
      set leaf_net [trunk_link $name$side $net $x $y $child_x $trunk_tap_y $trunk_tap_cell]
      $iterm connect $leaf_net
      dict set ::trunk_leaves $tile [list $name$side $net $child_x $iterm]
    } else {
      set child_net [trunk_link $name$side $net $x $y $child_x $child_y $trunk_cell]
      trunk_node $name$side $child_net $child_x $child_y $part [expr {$depth + 1}]
    }
  }
}

# Builds the trunk on the net of port clk_port and moves the port's other
# sinks to the taps. Returns the tap nets, west to east.
proc build_clock_trunk {clk_port} {
  global trunk_root_cell trunk_spine_cell trunk_root_y trunk_tap_y trunk_spine_dy
  set block   [ord::get_db_block]
  set clk_net [[$block findBTerm $clk_port] getNet]
  set ::trunk_cells {}
  set ::trunk_nets  [list $clk_net]
  set ::trunk_leaves [dict create]
  set ::trunk_bare_leaves {}
  set ::trunk_tap_pins [dict create]

  # Tile clock pins, west to east
  set pins {}
  set sinks {}
  foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $iterm [$inst getName]]
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    } else {
      error "trunk: $clk_port drives [$inst getName] from an output"
    }
  }
  set pins [lsort -real -index 0 $pins]
  set count [llength $pins]
  if {$count < 2 || ($count & ($count - 1)) != 0} {
    error "trunk: $count block clock pins, not a power of two"
  }
  foreach iterm [concat [lmap pin $pins {lindex $pin 1}] $sinks] {
    $iterm disconnect
  }

  # Root at the middle of the pins, fed from the port
  set root_x [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2.0}]
  set root_net [trunk_buffer root $trunk_root_cell $root_x $trunk_root_y $clk_net]
  trunk_node "" $root_net $root_x $trunk_root_y $pins 0

  # Spine sinks go to the nearest tile by unit, so that no unit's own paths
  # part at the trunk: each merge node, and the stream input and the
  # broadcast stages at the centre, whole, by their mean x. Tiles outside
  # the span of the spine's sinks take none. A tile with sinks gets a spine
  # tap buffer beside its tap buffer, on the net that feeds both, so that
  # the spine's trees start a stage ahead of the tile and the delay line
  # can bring them to it.
  set units [dict create]
  foreach iterm $sinks {
    set name [string map {\\ ""} [[$iterm getInst] getName]]
    set unit $name
    regexp {^u_merge_tree\.g_node\[\d+\]} $name unit
    if {[regexp {^u_(stream_in|bcast)\.} $name]} {
      set unit centre
    }
    dict lappend units $unit $iterm
  }
  set sink_xs [lmap iterm $sinks {lindex [trunk_centre [$iterm getInst]] 0}]
  set low  [tcl::mathfunc::min {*}$sink_xs]
  set high [tcl::mathfunc::max {*}$sink_xs]
  set candidates {}
  foreach pin $pins {
    if {[lindex $pin 0] >= $low && [lindex $pin 0] <= $high} {
      lappend candidates $pin
    }
  }
  set groups [dict create]
  dict for {unit members} $units {
    set sum 0.0
    foreach iterm $members {
      set sum [expr {$sum + [lindex [trunk_centre [$iterm getInst]] 0]}]
    }
    set x [expr {$sum / [llength $members]}]
    set best ""
    foreach pin $candidates {
      set distance [expr {abs([lindex $pin 0] - $x)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [lindex $pin 2]
        set best_distance $distance
      }
    }
    dict lappend groups $best {*}$members
  }
  set taps {}
  foreach pin $pins {
    set tile [lindex $pin 2]
    lassign [dict get $::trunk_leaves $tile] name net x iterm
    set count 0
    if {[dict exists $groups $tile]} {
      set tap [trunk_buffer ${name}_spine $trunk_spine_cell $x \
                 [expr {$trunk_tap_y - $trunk_spine_dy}] $net]
      set ::trunk_nets [lrange $::trunk_nets 0 end-1]
      foreach sink [dict get $groups $tile] {
        $sink connect $tap
        incr count
      }
      dict set ::trunk_tap_pins [$tap getName] $iterm
      lappend taps $tap
    } else {
      lappend ::trunk_bare_leaves [list $name $net $x]
    }
    puts [format "trunk tap %-22s x %8.3f  spine sinks %5d" $tile [lindex $pin 0] $count]
  }
  puts "trunk cells: [llength $::trunk_cells]"
  # Four times the spacing on the trunk's nets, which leaves two free M6
  # or M7 tracks on each side, against coupling. Double spacing, which
  # leaves one, read the pins 5.2 ps apart at sign-off against 4.2 ps
  # (builds b12 and b13); six times read 9.9 ps, where the router detoured
  # round the blocked tracks (b11). M6 and M7 allow no width between 0.032
  # and 0.16 um.
  create_ndr -name trunk_ndr -spacing *4
  return $taps
}

# A tile without spine sinks gets a spine tap buffer too, which drives
# nothing, so that every tile tap carries the same load. It goes in once
# idle buffers have been removed, and is kept from later repairs.
proc add_trunk_dummy_loads {} {
  global trunk_spine_cell trunk_tap_y trunk_spine_dy
  foreach leaf $::trunk_bare_leaves {
    lassign $leaf name net x
    trunk_buffer ${name}_spine $trunk_spine_cell $x [expr {$trunk_tap_y - $trunk_spine_dy}] $net
    set dummy [lindex $::trunk_cells end]
    $dummy setDoNotTouch 1
    puts "trunk dummy load [$dummy getName]"
  }
}

# Output nets of the clock gates that a list of nets drives
proc gated_clock_nets {nets} {
  set gated {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm GCLK] getNet]
        if {$out ne "NULL"} {
          lappend gated $out
        }
      }
    }
  }
  return $gated
}

# Insertion delay that a block's timing model gives inside it at its clock
# pin, for a slew in ps: its max_clock_tree_path or min_clock_tree_path
# rise table, read from the Liberty file and interpolated.
proc model_tree_path {lib_file pin type slew} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  set pin_at [string first "pin(\"$pin\")" $text]
  set at     [string first "timing_type : $type;" $text $pin_at]
  if {$pin_at < 0 || $at < 0} {
    return ""
  }
  regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
  regexp "lu_table_template\\($template\\)\[^\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index
  set index  [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / double($x1 - $x0)}
}

# Clock pins of the registers that a clock net reaches through buffers and
# clock gates, as timer pin names
proc trunk_register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend pins {*}[trunk_register_pins [$other getNet]]
      }
    }
  }
  return $pins
}

proc trunk_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# The delay line at the head of each spine tap's tree: buffers go in after
# the tap buffer, one at a time, while the registers' mean arrival at SS
# lies more than half a buffer's delay short of the tile's own: the tile
# pin's arrival and the model's max_clock_tree_path at the pin's slew.
# Wires are estimated from placement.
set trunk_delay_cell BUFx12f_ASAP7_75t_SL
set trunk_delay_max  12
set trunk_balance_limit 8.0

proc balance_spine_taps {taps lib_file} {
  global trunk_delay_cell trunk_delay_max trunk_balance_limit
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach tap $taps {
    set tap_name [$tap getName]
    set iterm    [dict get $::trunk_tap_pins $tap_name]
    set tile_pin [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    set pins     [trunk_register_pins $tap]
    if {[llength $pins] == 0} {
      error "trunk: $tap_name reaches no register"
    }
    set driver ""
    foreach other [$tap getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    lassign [trunk_centre $driver] x y
    set arrival [get_property [get_pins $tile_pin] arrival_max_rise]
    set slew    [get_property [get_pins $tile_pin] slew_max_rise]
    set inside  [model_tree_path $lib_file clk max_clock_tree_path $slew]
    if {$inside eq ""} {
      error "trunk: no max_clock_tree_path at clk in $lib_file"
    }
    set target [expr {$arrival + $inside}]
    set mean   [trunk_mean_arrival $pins]
    set start  $mean
    set step   15.0
    set added  0
    while {$mean < $target - $step / 2.0} {
      if {$added == $trunk_delay_max} {
        error "trunk: $tap_name still [format %.1f [expr {$target - $mean}]] ps early after $added buffers"
      }
      insert_buffer -buffer_cell $trunk_delay_cell -net $tap_name \
        -location [list $x [expr {$y - 0.27}]] \
        -buffer_name clkbuf_trunk_delay -net_name ${tap_name}_delay
      incr added
      estimate_parasitics -placement
      set before $mean
      set mean [trunk_mean_arrival $pins]
      set step [expr {$mean - $before}]
      if {$step <= 1.0} {
        error "trunk: a delay buffer on $tap_name moved its registers by [format %.1f $step] ps"
      }
    }
    puts [format "trunk balance %-24s pin %6.1f + inside %6.1f = %6.1f; registers %5d at %6.1f -> %6.1f with %d buffers" \
      $tile_pin $arrival $inside $target [llength $pins] $start $mean $added]
    if {abs($mean - $target) > $trunk_balance_limit} {
      error [format "trunk: %s ends %.1f ps from its tile's registers" $tap_name [expr {$mean - $target}]]
    }
  }
}
