# ============================================================================
# eco.tcl : functional ECO on the routed tile
# ============================================================================

set platform_corners {ss ff tt}
source flow/common/stage.tcl
source flow/common/scan.tcl
source $::env(FLOW_TOOL_SETTINGS)

set start_dir $::env(ECO_START)
set eco_name  $::env(ECO_NAME)
set report    $build_dir/reports/eco
file mkdir $report

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_db $start_dir/final.odb
read_flow_constraints
set_platform_rc
foreach corner $platform_corners {
  read_spef -corner $corner $start_dir/final.spef
}
set_routing_layers -signal M2-M6 -clock M2-M6

set block [ord::get_db_block]
report_worst_slack -max  > $report/start.txt
report_worst_slack -min >> $report/start.txt

# Cone description from the resynthesized netlist
source $build_dir/cones.tcl

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

# Registers and clock gates by their netlist names
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [plain_name $inst] $inst
  }
}

proc register_pin {name pin} {
  global registers
  if {![dict exists $registers $name]} {
    error "register $name is not in the start database"
  }
  set iterm [[dict get $registers $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "register $name has no pin $pin"
  }
  return $iterm
}

# ----------------------------------------------------------------------------
# Start cells locked
# ----------------------------------------------------------------------------
# Every start cell keeps its place, and statuses are restored by name at
# the end.
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set start_cells [dict size $start_status]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Old cones out
# ----------------------------------------------------------------------------
# The changed registers' data inputs are cut, and every gate left without a
# load is removed, back to the registers and ports. Registers stay. The
# worklist holds net names, since a net can be destroyed while listed.
set swept     {}
set worklist  {}
set touched   {}
foreach end $eco_ends {
  lassign $end name pin
  set iterm [register_pin $name $pin]
  set net [$iterm getNet]
  $iterm disconnect
  if {$net ne "NULL"} {
    lappend worklist [$net getName]
    lappend touched  [$net getName]
  }
}

proc net_is_unloaded {net} {
  if {[$net getBTermCount] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

while {[llength $worklist] > 0} {
  set worklist [lassign $worklist net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![net_is_unloaded $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [$inst isDoNotTouch]} {
    continue
  }
  set outputs {}
  set inputs  {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
    } else {
      lappend inputs [$pin_net getName]
    }
  }
  set dead 1
  foreach output $outputs {
    if {![net_is_unloaded $output]} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  lappend swept [list [plain_name $inst] [[$inst getMaster] getName]]
  dict unset start_status [$inst getName]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  lappend worklist {*}$inputs
  lappend touched  {*}$inputs
}

# ----------------------------------------------------------------------------
# New cones in
# ----------------------------------------------------------------------------
proc cone_net {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    new {
      return [$block findNet $name]
    }
    register {
      set net [[register_pin $name $pin] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      # past the port's input buffer, if it has one
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[lindex $loads 0] getInst] findITerm Y]
        set net [$net getNet]
      }
    }
    default {
      error "unknown cone input $reference"
    }
  }
  if {$net eq "NULL"} {
    error "cone input $reference has no net"
  }
  lappend ::touched [$net getName]
  return $net
}

foreach name $eco_nets {
  odb::dbNet_create $block $name
}

set added {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  foreach connection $connections {
    set pin [lindex $connection 0]
    [$inst findITerm $pin] connect [cone_net [lrange $connection 1 end]]
  }
  lappend added $inst
}

foreach end $eco_ends {
  lassign $end name pin reference
  [register_pin $name $pin] connect [cone_net $reference]
}

# ----------------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the placed cells on its nets, taken a
# few times over so that places spread through the cone; legalization then
# moves it into free sites nearby.
proc neighbour_mean {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [dict exists $placed $other_inst]} {
        lassign [dict get $placed $other_inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict set placed $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set mean [neighbour_mean $inst $placed]
    if {$mean ne ""} {
      dict set placed $inst $mean
    }
  }
}
foreach inst $added {
  if {![dict exists $placed $inst]} {
    error "new cell [$inst getName] has no placed neighbour"
  }
  lassign [dict get $placed $inst] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] \
                    [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
global_connect

# ----------------------------------------------------------------------------
# Place and route the edit
# ----------------------------------------------------------------------------
# Room for the new cells: the fill and decap within 2 um and one row of each
# new cell's place are removed, and legalization takes sites from there
# alone. Every other start cell is locked.
proc remove_fill_near {cells} {
  global block
  set units  [$block getDbUnitsPerMicron]
  set reach  [expr {2 * $units}]
  set boxes {}
  foreach inst $cells {
    set box    [$inst getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $height}] \
                        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $height}]]
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  puts "ECO fill removed near [llength $cells] cells: $removed"
}

# Legal places, and routes for the nets whose pins changed. The wires of
# those nets go first, so that the router lays them again from new guides.
proc place_and_route {label nets} {
  global block report platform_dir platform_corners
  detailed_placement
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report/drc_$label.rpt
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $report/$label.spef
  foreach corner $platform_corners {
    read_spef -corner $corner $report/$label.spef
  }
  report_worst_slack -max  > $report/$label.txt
  report_worst_slack -min >> $report/$label.txt
  report_tns              >> $report/$label.txt
  puts "ECO $label: [string map {"\n" "; "} [string trim [read_file $report/$label.txt]]]"
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

remove_fill_near $added
place_and_route edit $touched

# ----------------------------------------------------------------------------
# Local repair
# ----------------------------------------------------------------------------
# Synthesis sized the new cones without wires. Repair may size, buffer and
# pad only the new cells and nets, so every start cell is held for it, and
# the margins and the two hold passes are those of the routing stage.
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    $inst setDoNotTouch 1
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin 60
repair_timing -hold -hold_margin 10 -setup_margin 80 {*}$hold_repair_options
repair_timing -hold -hold_margin 10 -setup_margin 60 {*}$hold_repair_options
repair_design

set changed {}
set changed_nets {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    lappend changed $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend changed_nets [[$iterm getNet] getName]
      }
    }
  }
}
remove_fill_near $changed
place_and_route repair $changed_nets

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# The sites that the edit left open get fill and decap again. Decap has
# M1 shapes beside finished wires, so the router checks and mends the
# wires once more. Every start cell then gets its own status back.
filler_placement -prefix ${eco_name}_fill_ $fill_cells
global_connect
detailed_route -output_drc $report/drc_fill.rpt

set removed_fill 0
dict for {name status} $start_status {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed_fill
  } else {
    $inst setPlacementStatus $status
  }
}
check_placement -verbose

set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {wide([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr cell_area [expr {wide([$master getWidth]) * [$master getHeight]}]
}
if {$cell_area != $row_area} {
  error [format "rows not filled: cells cover %.4f of the row area" \
    [expr {double($cell_area) / $row_area}]]
}

# ----------------------------------------------------------------------------
# What changed
# ----------------------------------------------------------------------------
set new_cells {}
set new_fill  0
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      incr new_fill
    } else {
      lappend new_cells [list [plain_name $inst] [[$inst getMaster] getName]]
    }
  }
}
set removed_cells $swept
set channel [open $report/changes.txt w]
puts $channel [format "%-24s %6d" "start cells"     $start_cells]
puts $channel [format "%-24s %6d" "cells added"     [llength $new_cells]]
puts $channel [format "%-24s %6d" "cells removed"   [llength $removed_cells]]
puts $channel [format "%-24s %6d" "fill added"      $new_fill]
puts $channel [format "%-24s %6d" "fill removed"    $removed_fill]
puts $channel ""
foreach cell $new_cells {
  puts $channel "added   [lindex $cell 0] [lindex $cell 1]"
}
foreach cell $removed_cells {
  puts $channel "removed [lindex $cell 0] [lindex $cell 1]"
}
close $channel

# ----------------------------------------------------------------------------
# Save, extraction and reports
# ----------------------------------------------------------------------------
check_scan_chains 0 7
save_stage final
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $platform_corners {
  read_spef -corner $corner $build_dir/final.spef
}
report_stage final
report_clock_skew                       > $build_dir/reports/final/skew.txt
report_clock_skew -hold -corner ff     >> $build_dir/reports/final/skew.txt
