# ============================================================================
# cell_census.tcl : cells of a level by kind and endpoint class
# ============================================================================
# Times are in ps and lengths in um.

set platform_corners $::env(CENSUS_CORNER)
set report_file      $::env(CENSUS_REPORT)
source flow/common/stage.tcl

set corner $platform_corners
set lines  {}

proc fail {text} {
  global level corner
  puts "CELL CENSUS FAIL $level $corner: $text"
  exit 1
}

proc out {{text ""}} {
  global lines
  lappend lines $text
}

proc title {text} {
  out
  out [string repeat - 78]
  out $text
  out [string repeat - 78]
}

proc row {format args} {
  out [format $format {*}$args]
}

proc percent {part whole} {
  if {$whole == 0} {
    return "-"
  }
  format %.1f%% [expr {100.0 * $part / $whole}]
}

# Masters without the kit's suffix, most used first: "HB1xp67 1453, ..."
proc master_list {counts {limit 6}} {
  set items {}
  foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    lappend items "[regsub {_ASAP7_75t_L$} $master {}] $count"
  }
  if {[llength $items] > $limit} {
    return "[join [lrange $items 0 [expr {$limit - 1}]] {, }] and [expr {[llength $items] - $limit}] more"
  }
  join $items ", "
}

proc value_or_zero {values key} {
  expr {[dict exists $values $key] ? [dict get $values $key] : 0}
}

proc statistics {values} {
  if {[llength $values] == 0} {
    return {- - - -}
  }
  set sorted [lsort -real $values]
  set mean   [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [format %.1f [lindex $sorted 0]] [format %.1f $mean] \
       [format %.1f [lindex $sorted [expr {[llength $sorted] / 2}]]] [format %.1f [lindex $sorted end]]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set synth_file $build_dir/synth.v
set inputs     [list $build_dir/final.odb $build_dir/final.spef $synth_file $sdc_file]
if {$level eq "sgx_top"} {
  source flow/sgx_top/tile_views.tcl
  source flow/sgx_top/timing.tcl
  lappend inputs $tile_views/sgx_tile_$corner.lib
}
foreach file $inputs {
  if {![file exists $file]} {
    fail "missing input $file"
  }
}

# Constraints behind the clock tree, read as the level's final stage does:
# the top picks its mean-arrival reference again on the extracted wires.
open_stage final 1
read_spef $build_dir/final.spef
if {$level eq "sgx_top"} {
  read_top_constraints
  read_spef $build_dir/final.spef
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

out "Cell census of $level at corner $corner"
out "Database $build_dir/final.odb, parasitics $build_dir/final.spef"
out "Constraints $sdc_file behind the clock tree, propagated clocks"

# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------
set synth_names [dict create]
set synth_kinds [dict create]
set channel [open $synth_file]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s+\($} $line -> master name]} {
    continue
  }
  dict set synth_names $name 1
  if {[string match ICG* $master]} {
    dict incr synth_kinds "clock gates"
  } elseif {[regexp {^(S?DFF|SDF|DHL|DLL)} $master]} {
    dict incr synth_kinds flops
  } elseif {[regexp {ASAP7} $master]} {
    dict incr synth_kinds "logic and other cells"
  } else {
    dict incr synth_kinds "blocks ($master)"
  }
}
close $channel
if {[dict size $synth_names] == 0} {
  fail "no cells in $synth_file"
}

# ----------------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------------
# The top's port strip is the rows above its tile row.
set strip_y ""
set block_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend block_masters [[$inst getMaster] getName]
    set top_edge [[$inst getBBox] yMax]
    if {$strip_y eq "" || $top_edge > $strip_y} {
      set strip_y $top_edge
    }
  }
}
set block_masters [lsort -unique $block_masters]

set kinds        [dict create]
set kind_masters [dict create]
set fill_count   0
set block_count  0
set kept_synth   0
foreach inst [$block getInsts] {
  set master      [$inst getMaster]
  set master_name [$master getName]
  set name        [string map {\\ ""} [$inst getName]]
  set from_synth  [dict exists $synth_names $name]
  if {[$master isBlock]} {
    incr block_count
    continue
  }
  if {$master_name in $fill_cells} {
    incr fill_count
    continue
  }
  if {$from_synth} {
    incr kept_synth
  }
  if {$master_name eq $tap_cell} {
    set kind "tap cells"
  } elseif {[string match TIE* $master_name]} {
    set kind "tie cells"
  } elseif {[string match ICG* $master_name]} {
    set kind "clock gates ICG"
  } elseif {[$master isSequential]} {
    set family [regsub {x[0-9p]+(f)?_ASAP7.*$} $master_name {}]
    set kind   [expr {[string match SDF* $family] ? "flops, scan $family" : "flops, plain $family"}]
  } elseif {[string match clkbuf* $name]} {
    set kind "clock buffers clkbuf*"
  } elseif {[string match hold* $name]} {
    set kind "hold delay cells hold*"
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    if {$strip_y ne "" && [lindex [$inst getOrigin] 1] >= $strip_y} {
      set kind "port buffers input*/output*, strip"
    } elseif {$strip_y ne ""} {
      set kind "port buffers input*/output*, spine"
    } else {
      set kind "port buffers input*/output*"
    }
  } elseif {[regexp {^scan_(in|out)[0-9]+_buffer} $name]} {
    set kind "port buffers scan_*_buffer"
  } elseif {$from_synth} {
    set kind "logic from synthesis"
  } elseif {[regexp {^([A-Za-z_]+?)_?[0-9]+$} $name -> prefix]} {
    set kind "repair $prefix*"
  } else {
    set kind "other"
  }
  dict incr kinds $kind
  dict update kind_masters $kind masters {
    dict incr masters $master_name
  }
}

set total [tcl::mathop::+ {*}[dict values $kinds]]
if {$total == 0} {
  fail "no placed cells"
}

title "1  Cells by kind"
out "Placed cells of the level itself. Fill and decap ($fill_count cells) are"
out "left out of every count here, and so are the $block_count instances of hardened blocks."
out "Repair cells are grouped by the name prefix that the repair gave them."
out
set order {"logic from synthesis" "flops, *" "clock gates ICG" "port buffers*" "tap cells" \
           "tie cells" "clock buffers clkbuf*" "hold delay cells hold*" "repair *" "other"}
set listed {}
row "%-38s %7s %6s  %s" kind cells share masters
foreach pattern $order {
  foreach kind [lsort [dict keys $kinds]] {
    if {![string match $pattern $kind] || $kind in $listed} {
      continue
    }
    lappend listed $kind
    set count [dict get $kinds $kind]
    row "%-38s %7d %6s  %s" $kind $count [percent $count $total] \
      [master_list [dict get $kind_masters $kind]]
  }
}
row "%-38s %7d %6s" total $total 100.0%
out
out "Synthesized netlist $synth_file:"
set synth_total [tcl::mathop::+ {*}[dict values $synth_kinds]]
foreach kind [lsort [dict keys $synth_kinds]] {
  row "  %-36s %7d" $kind [dict get $synth_kinds $kind]
}
row "  %-36s %7d" total $synth_total
row "  %-36s %7d" "kept by name in the layout" $kept_synth
row "  %-36s %7d" "layout cells against synthesis" [expr {$total - $synth_total + $block_count}]

# ----------------------------------------------------------------------------
# Hold delay cells by endpoint class
# ----------------------------------------------------------------------------
# Each delay cell is classed by the worst hold path through its input at
# this corner: its startpoint (port, register or block pin) and its
# endpoint (register pin, block pin or output port).
proc port_group {port} {
  set base [regsub {\[[0-9]+\]$} $port {}]
  switch -glob -- $base {
    pe_ret_valid - pe_ret_psum - pe_ret_coord { return "PE return inputs pe_ret_*" }
    pe_dst_ready - pe_ret_ready               { return "PE ready inputs *_ready" }
    stream_* - gather_ready                   { return "stream inputs stream_*" }
    act_in_*                                  { return "activation inputs act_in_*" }
    reg_*                                     { return "register-port inputs reg_*" }
    bcast_* - tbl_*                           { return "broadcast/table inputs" }
    res_ready                                 { return "result ready input" }
    rst_n                                     { return "reset inputs" }
    scan_en                                   { return "scan enable input" }
  }
  return "inputs $base"
}

proc output_group {port} {
  set base [regsub {\[[0-9]+\]$} $port {}]
  foreach prefix {pe_dst_ gather_ res_ act_out_ reg_ tbl_} {
    if {[string match $prefix* $base]} {
      return "outputs $prefix*"
    }
  }
  return "outputs $base"
}

set block_instances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend block_instances [string map {\\ ""} [$inst getName]]
  }
}

proc hold_class {start end} {
  global block_instances
  set start_port [expr {[string first / $start] < 0}]
  set end_port   [expr {[string first / $end] < 0}]
  set end_pin    [lindex [split $end /] end]
  set end_inst   [join [lrange [split $end /] 0 end-1] /]
  set start_inst [join [lrange [split $start /] 0 end-1] /]
  if {$end_pin eq "SI" || ($start_port && [string match scan_in* $start])
      || ($end_port && [string match scan_out* $end])} {
    return "scan shift (SI, scan ports)"
  }
  if {$start_port} {
    return [port_group $start]
  }
  if {$end_port} {
    return [output_group $end]
  }
  if {$end_inst in $block_instances} {
    return "register to block pins [regsub {(_[a-z]+)?\[[0-9]+\]$} $end_pin {}]*"
  }
  if {$start_inst in $block_instances} {
    return "block pins to registers"
  }
  if {$end_pin eq "D"} {
    return "register to register D"
  }
  return "register to $end_pin pins"
}

set hold_cells    [dict create]
set hold_endpoint [dict create]
set hold_masters  [dict create]
set hold_slacks   [dict create]
set large_slack   50.0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match hold* $name]} {
    continue
  }
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [[$iterm getMTerm] getName]
    }
  }
  set ends [find_timing_paths -through [get_pins $name/$input] -path_delay min -group_path_count 1]
  if {[llength $ends] == 0} {
    set class "no constrained hold path"
    set end   ""
  } else {
    set path_end [lindex $ends 0]
    set start    [get_full_name [get_property $path_end startpoint]]
    set end      [get_full_name [get_property $path_end endpoint]]
    set class    [hold_class $start $end]
    dict lappend hold_slacks $class [get_property $path_end slack]
  }
  dict incr hold_cells $class
  dict set hold_endpoint $class $end 1
  dict update hold_masters $class masters {
    dict incr masters [regsub {x[0-9p]+_ASAP7.*$} [[$inst getMaster] getName] {}]
  }
}
if {[dict size $hold_cells] == 0} {
  fail "no hold delay cells (hold*)"
}

title "2  Hold delay cells by endpoint class"
out "Each cell named hold* is classed by the worst hold path through it at"
out "this corner. Endpoints are the distinct endpoints of those paths. Slack is"
out "that path's hold slack; the last column counts cells whose path keeps"
out "[format %.0f $large_slack] ps or more at this corner."
out
set hold_total [tcl::mathop::+ {*}[dict values $hold_cells]]
row "%-34s %6s %9s %5s %5s %5s %5s %4s %6s %6s %6s %5s" \
  class cells endpoints HB1 HB2 HB3 HB4 BUF "min" median max ">=50"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $hold_cells] {
  set masters [dict get $hold_masters $class]
  set columns {}
  foreach family {HB1 HB2 HB3 HB4 BUF} {
    lappend columns [expr {[dict exists $masters $family] ? [dict get $masters $family] : 0}]
  }
  set slacks {}
  if {[dict exists $hold_slacks $class]} {
    set slacks [dict get $hold_slacks $class]
  }
  lassign [statistics $slacks] low mean median high
  set large 0
  foreach slack $slacks {
    if {$slack >= $large_slack} {
      incr large
    }
  }
  set endpoints [llength [lsearch -all -inline -not [dict keys [dict get $hold_endpoint $class]] {}]]
  row "%-34s %6d %9d %5d %5d %5d %5d %4d %6s %6s %6s %5d" \
    $class $count $endpoints {*}$columns $low $median $high $large
}
row "%-34s %6d" total $hold_total

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Buffers and inverters on a clock net are levels of its tree; a clock gate
# passes the clock on at the same level. Arrivals are the late rising ones
# of this corner without the 5% derates, as the mean-arrival reference
# takes the middle of early and late.
proc walk_clock {net level gated from_gate} {
  global tree
  dict lappend tree nets [list $net $gated]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set name   [$master getName]
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set output [$other getNet]
      }
    }
    if {[$master isBlock]} {
      dict lappend tree block_levels $level
    } elseif {[string match ICG* $name]} {
      dict lappend tree gate_levels $level
      dict lappend tree gates $inst
      if {$output ne ""} {
        walk_clock $output $level 1 1
      }
    } elseif {[$master isSequential]} {
      dict lappend tree flop_levels $level
      if {$gated} {
        dict set tree gated_flops [string map {\\ ""} [$inst getName]] 1
      }
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name] && $output ne ""} {
      dict update tree buffers masters {
        dict incr masters $name
      }
      if {$from_gate} {
        dict update tree gate_roots masters {
          dict incr masters $name
        }
      }
      if {![string match clkbuf* [$inst getName]]} {
        dict incr tree unnamed_buffers
      }
      walk_clock $output [expr {$level + 1}] $gated 0
    } else {
      dict update tree other_sinks masters {
        dict incr masters $name
      }
    }
  }
}

# Routed length by layer of the nets, from the wires' path points
proc wire_lengths {nets} {
  global dbu
  set lengths [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set last ""
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
          || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set last ""
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint]
        set layer [[$decoder getLayer] getName]
        if {$last ne "" && [lindex $last 2] eq $layer} {
          set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
          dict set lengths $layer [expr {[value_or_zero $lengths $layer] + $step / double($dbu)}]
        }
        set last [list {*}[lrange $point 0 1] $layer]
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        if {$last ne ""} {
          set last [list {*}[lrange $last 0 1] [[$decoder getLayer] getName]]
        }
      }
    }
  }
  return $lengths
}

proc arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return ""
  }
  return $value
}

# Insertion delay that a block's timing model gives inside it, at the
# block's clock pin slew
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

# Reference pins first, while the constraints' derates still stand
set references [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set reference  [at_mean_arrival $clock_name]
  set at         [lsearch $reference -reference_pin]
  if {$at >= 0} {
    dict set references $clock_name [get_full_name [lindex $reference [expr {$at + 1}]]]
  }
}
set_timing_derate -early 1.0
set_timing_derate -late  1.0

title "3  Clock trees"
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set port_name  [get_full_name [lindex [get_property $clock sources] 0]]
  set tree [dict create nets {} block_levels {} gate_levels {} gates {} flop_levels {} \
                        gated_flops {} buffers {} gate_roots {} unnamed_buffers 0 other_sinks {}]
  walk_clock [[$block findBTerm $port_name] getNet] 0 0 0
  set buffers [dict get $tree buffers]
  if {[dict size $buffers] == 0 || [llength [dict get $tree flop_levels]] == 0} {
    fail "clock $clock_name has no tree or no flops (section empty)"
  }

  out
  out "Clock $clock_name from port $port_name"
  out
  row "  %-34s %7d  %s" "clock buffers and inverters" [tcl::mathop::+ {*}[dict values $buffers]] \
    [master_list $buffers 8]
  row "  %-34s %7d" "  of them not named clkbuf*" [dict get $tree unnamed_buffers]
  if {[dict size [dict get $tree gate_roots]] > 0} {
    row "  %-34s %7d  %s" "  of them driven by a clock gate" \
      [tcl::mathop::+ {*}[dict values [dict get $tree gate_roots]]] [master_list [dict get $tree gate_roots]]
  }
  row "  %-34s %7d" "clock gates ICG" [llength [dict get $tree gates]]
  if {[dict size [dict get $tree other_sinks]] > 0} {
    row "  %-34s %7s  %s" "other cells on the tree" "" [master_list [dict get $tree other_sinks]]
  }
  out
  out "  Depth in buffer levels from the port, by sink:"
  row "  %-34s %7s %5s %5s" sink count min max
  foreach {label key} {"flop clock pins" flop_levels "clock gates" gate_levels "block clock pins" block_levels} {
    set levels [dict get $tree $key]
    if {[llength $levels] == 0} {
      continue
    }
    set sorted [lsort -integer $levels]
    row "  %-34s %7d %5d %5d" $label [llength $levels] [lindex $sorted 0] [lindex $sorted end]
  }

  set tree_nets {}
  set gate_nets {}
  foreach item [dict get $tree nets] {
    lassign $item net gated
    if {!$gated} {
      lappend tree_nets $net
    } else {
      lappend gate_nets $net
    }
  }
  set tree_lengths [wire_lengths $tree_nets]
  set gate_lengths [wire_lengths $gate_nets]
  set layers [lsort -dictionary -unique [concat [dict keys $tree_lengths] [dict keys $gate_lengths]]]
  if {[llength $layers] == 0} {
    fail "clock $clock_name has no routed wires (section empty)"
  }
  out
  out "  Routed wire length in um: nets ahead of the clock gates ([llength $tree_nets]"
  out "  nets) and behind them ([llength $gate_nets] nets):"
  row "  %-10s %10s %10s %10s" layer ahead behind share
  set tree_sum [tcl::mathop::+ 0 {*}[dict values $tree_lengths]]
  set gate_sum [tcl::mathop::+ 0 {*}[dict values $gate_lengths]]
  foreach layer $layers {
    set length [value_or_zero $tree_lengths $layer]
    set gated  [value_or_zero $gate_lengths $layer]
    row "  %-10s %10.1f %10.1f %10s" $layer $length $gated [percent [expr {$length + $gated}] [expr {$tree_sum + $gate_sum}]]
  }
  row "  %-10s %10.1f %10.1f" total $tree_sum $gate_sum

  # Latency
  set gated_flops [dict get $tree gated_flops]
  set all_flops {}
  set plain     {}
  set behind    {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set instance [get_property $pin instance]
    if {[get_property $instance ref_name] in $block_masters} {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e9} {
      continue
    }
    lappend all_flops $value
    if {[dict exists $gated_flops [get_full_name $instance]]} {
      lappend behind $value
    } else {
      lappend plain $value
    }
  }
  set gate_outputs {}
  foreach gate [dict get $tree gates] {
    set value [arrival [string map {\\ ""} [$gate getName]]/GCLK]
    if {$value ne ""} {
      lappend gate_outputs $value
    }
  }
  if {[llength $all_flops] == 0} {
    fail "no clock arrivals of $clock_name (section empty)"
  }
  out
  out "  Latency from $port_name in ps, rise, at $corner:"
  row "  %-34s %7s %7s %7s %7s %7s" sinks count min mean median max
  foreach {label values} [list "own flops" $all_flops "  on the plain tree" $plain \
                               "  behind clock gates" $behind "clock gate outputs" $gate_outputs] {
    if {[llength $values] == 0} {
      continue
    }
    lassign [statistics $values] low mean median high
    row "  %-34s %7d %7s %7s %7s %7s" $label [llength $values] $low $mean $median $high
  }
  if {[dict exists $references $clock_name]} {
    set reference [dict get $references $clock_name]
    row "  %-34s %7s %7.1f  %s" "mean-arrival reference" "" [arrival $reference] $reference
  } else {
    row "  %-34s %7s %7s" "mean-arrival reference" "" none
  }

  if {[llength [dict get $tree block_levels]] > 0} {
    out
    out "  Block clock pins, with the insertion delay of the block's model at the"
    out "  pin's slew (minimum and maximum clock tree path):"
    row "  %-24s %8s %8s %8s %8s %8s" pin arrival slew "inside" "" "to flops"
    row "  %-24s %8s %8s %8s %8s %8s" "" "" "" min max max
    foreach instance $block_instances {
      set pin_name $instance/$clock_name
      if {[llength [get_pins -quiet $pin_name]] == 0} {
        continue
      }
      set value [arrival $pin_name]
      set slew  [get_property [get_pins $pin_name] slew_max_rise]
      set inner_min [model_tree_path $tile_views/sgx_tile_$corner.lib $clock_name min_clock_tree_path $slew]
      set inner_max [model_tree_path $tile_views/sgx_tile_$corner.lib $clock_name max_clock_tree_path $slew]
      if {$value eq "" || $inner_max eq ""} {
        fail "no arrival or model insertion delay at $pin_name"
      }
      row "  %-24s %8.1f %8.1f %8.1f %8.1f %8.1f" $instance $value $slew $inner_min $inner_max \
        [expr {$value + $inner_max}]
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
puts "CELL CENSUS PASS $level $corner: $report_file"
