# ============================================================================
# cts.tcl : tile clock tree and repair at both corners
# ============================================================================

source flow/common/stage.tcl
source flow/common/scan.tcl

open_stage place
set_routing_layers -signal M2-M6 -clock M2-M6

# ----------------------------------------------------------------------------
# Clock gates by reach
# ----------------------------------------------------------------------------
# Nearly every register sits behind a lane clock gate, and some gates clock
# registers across most of the tile (up to 100 um, half perimeter). Such a
# gate needs a buffer level behind it, and the tree then delays every other
# gate by one level to match. A gate whose registers span more than 60 um is
# therefore copied, one copy for each part of its registers, halving a part
# along its longer side until it spans 60 um or less. Each copy has the
# gate's enable, test enable and clock, and stands at the centre of its part.
proc sink_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                         [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  return $points
}

proc point_spans {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]
}

proc split_points {points limit} {
  lassign [point_spans $points] span_x span_y
  if {[llength $points] < 2 || $span_x + $span_y <= $limit} {
    return [list $points]
  }
  set axis   [expr {$span_x >= $span_y ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half   [expr {[llength $sorted] / 2}]
  concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $limit] \
         [split_points [lrange $sorted $half end] $limit]
}

proc move_to_centre {inst points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set count [llength $points]
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}

proc split_clock_gates {limit_um} {
  set block  [ord::get_db_block]
  set limit  [expr {round($limit_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set copies 0
  set gates  {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  foreach gate $gates {
    set parts [split_points [sink_points [[$gate findITerm GCLK] getNet]] $limit]
    for {set part 1} {$part < [llength $parts]} {incr part} {
      set name [$gate getName]_part$part
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set output [odb::dbNet_create $block ${name}_clock]
      [$copy findITerm GCLK] connect $output
      foreach point [lindex $parts $part] {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $output
      }
      move_to_centre $copy [lindex $parts $part]
      incr copies
    }
    move_to_centre $gate [lindex $parts 0]
  }
  return $copies
}

puts "clock gate copies: [split_clock_gates 60]"
detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree enters at clk, south centre, and its root buffer stands at the
# core's centre. The wire from the pin then carries only the root's input,
# where a root at the pin would drive its whole load through 40 um of wire.
# With the gates above, the tree is five cells deep: root, two branch
# levels, leaf and gate. Its buffers are SLVT (about 30 ps a stage at SS,
# against 40 in LVT), and f-buffers, which are faster than BUFx12 and BUFx24
# at a branch's load.
#
# The gates may be sized here, so that each drives its registers without a
# buffer behind it; repair leaves them alone afterwards. A register slew of
# 45 ps at SS (about 32 at TT) lets a leaf serve ten gates.
#
# Skew is bounded at 30 ps. A bound of 20 ps costs a branch level and
# 17 ps of insertion, which the top pays on every port path through its
# derates; the hold that the wider skew takes is repaired on extracted
# wires after routing.
set tree_root    BUFx24_ASAP7_75t_SL
set tree_buffers [list BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL]

unset_dont_use [get_lib_cells ICG*]
clock_tree_synthesis -root_buf $tree_root -buf_list $tree_buffers -max_skew 30 -max_slew 45
set_dont_use $layout_dont_use
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
for {set c 0} {$c < 8} {incr c} {
  reorder_scan_chain "scan_in\[$c\]" "scan_out\[$c\]"
}
puts "idle buffers removed: [remove_idle_buffers]"

# ----------------------------------------------------------------------------
# Clock buffers over the supply stacks
# ----------------------------------------------------------------------------
# A clock buffer or gate draws several times the current of its neighbours
# on every edge. Along the 18 nm rails the drop to the nearest M2-M5 stack
# was over a third of the tile's worst drop at the virus, so each such cell
# is moved along its row until its middle lies between a VDD and a VSS strap
# on M5, where its rails meet both stacks, and then fixed there.
proc strap_centres {net_name layer_name} {
  set block   [ord::get_db_block]
  set centres {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  lsort -integer -unique $centres
}

proc stack_points {} {
  set power  [strap_centres VDD M5]
  set ground [strap_centres VSS M5]
  set points {}
  foreach x $power {
    set nearest [lindex $ground 0]
    foreach y $ground {
      if {abs($y - $x) < abs($nearest - $x)} {
        set nearest $y
      }
    }
    lappend points [expr {($x + $nearest) / 2}]
  }
  return $points
}

proc fixed_spans {} {
  set spans [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
      set box [$inst getBBox]
      dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  return $spans
}

proc place_over_stacks {buffers} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set site   [[[lindex [$block getRows] 0] getSite] getWidth]
  set points [stack_points]
  set spans  [fixed_spans]
  set moved  0
  foreach inst $buffers {
    set box    [$inst getBBox]
    set width  [$box dx]
    set row_y  [$box yMin]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set order  [lsort -integer -index 0 [lmap point $points {
      list [expr {abs($point - $middle)}] $point
    }]]
    foreach candidate $order {
      set x [expr {[$core xMin] + $site * round(([lindex $candidate 1] - $width / 2.0 \
                   - [$core xMin]) / double($site))}]
      if {$x < [$core xMin] || $x + $width > [$core xMax]} {
        continue
      }
      set free 1
      foreach span [expr {[dict exists $spans $row_y] ? [dict get $spans $row_y] : {}}] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        dict lappend spans $row_y [list $x [expr {$x + $width}]]
        incr moved
        break
      }
    }
  }
  return $moved
}

set clock_cells [lmap cell [concat [get_cells clkbuf*] [get_cells -hierarchical -filter {ref_name =~ ICG*}]] {
  [ord::get_db_block] findInst [get_full_name $cell]
}]
puts "clock cells over stacks: [place_over_stacks $clock_cells] of [llength $clock_cells]"
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets behind the tree
# ----------------------------------------------------------------------------
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_flow_constraints

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup only. Hold waits for extracted wires after detailed routing, since
# placement wires read it 7 to 30 ps worse at FF.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
check_scan_chains 0 7

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage cts
report_clock_skew                        > $build_dir/reports/cts/skew.txt
report_clock_latency                     > $build_dir/reports/cts/latency.txt
save_stage cts
