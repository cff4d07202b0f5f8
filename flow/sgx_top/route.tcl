# ============================================================================
# route.tcl : top detailed routing, repair on extracted wires, fill
# ============================================================================

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/sgx_top/tile_views.tcl
source flow/sgx_top/timing.tcl

open_stage global_route 1
source $::env(FLOW_TOOL_SETTINGS)

set_routing_layers -signal $signal_layer_lowest-M7 -clock M4-M7
set report_dir $build_dir/reports/route
file mkdir $report_dir

# The layout as it stands, extracted by the open extractor and read at both
# corners. The port budgets are read again in between, as in every stage.
proc read_open_extraction {name} {
  global build_dir platform_corners tile_lef
  write_def $build_dir/$name.def
  set ::env(EXTRACT_DEF)       $build_dir/$name.def
  set ::env(EXTRACT_BLOCK_LEF) $tile_lef
  set ::env(EXTRACT_SPEF)      $build_dir/$name.spef
  exec $::env(FLOW_EXTRACTOR) -no_splash -exit flow/sgx_top/extract.tcl \
    >& $build_dir/${name}_extract.log
  foreach corner $platform_corners {
    read_spef -corner $corner $build_dir/$name.spef
  }
  read_top_constraints
  foreach corner $platform_corners {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

# Worst slack in ps of the paths through a pin at one corner
proc pin_slack {pin delay corner} {
  set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner \
               -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no $delay path through [get_full_name $pin] at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router follows the global route's guides kept in the database.
detailed_route -output_drc $report_dir/drc_first.rpt

# ----------------------------------------------------------------------------
# Hold repair on extracted wires
# ----------------------------------------------------------------------------
# Hold is repaired here, and only the nets that this touches are routed
# again. The global route's wires read the clock trunk to the tiles up to
# 80 ps slower than extraction does, and hold repaired on them put some
# 8,000 delay cells on PE paths that kept 50 to 90 ps once extracted. Setup
# is left as routed: repaired here it sized down some 12,000 cells, and the
# broadcast then missed by 100 ps once routed again.
#
# The hold repair is timed on parasitics from the open extractor that
# sign-off runs. The router's own extraction read the clock trunk faster:
# at FF it put the west broadcast registers' clock 12.6 ps earlier and the
# stream input's 7.3 ps earlier than sign-off did, so the repair met 12.8 ps
# of hold between them where sign-off read 2.7 ps. With the same SPEF the
# router's timer gives sign-off's figure. The margin is 10 ps, which ended
# 9.8 ps over at FF on that SPEF; 8 ps ended 6.4 ps over, and 12 ps 11.8 ps
# over with 440 more delay cells. Setup keeps 30 ps, since a delay cell of
# 76 ps on gather_ready otherwise took setup from 25 to 9 ps.
read_open_extraction route_repair
global_route -start_incremental

# ----------------------------------------------------------------------------
# Strip cells grown ahead of the repair
# ----------------------------------------------------------------------------
# The tree reaches some tiles' clock pins 20 to 30 ps after the others (on
# Release 04 the end tiles, 470 um from its root), and nearly every PE input
# of such a tile misses the margin behind its strip cell, while an early
# tile's outputs keep the least hold. Flat timing also reads these paths
# worse than the top, inputs by 4.4 to 7.1 ps and outputs by up to 13.3 ps.
# Each strip cell whose hold at FF is under 18 ps on an input, or 24 ps on
# an output, grows one size at a time while every path through it keeps the
# repair's 30 ps of setup. It keeps its new size if that leaves 12 ps,
# which covers the reroute, and is restored otherwise, where the repair
# pads the path as before.
proc strip_cell {iterm} {
  set net  [$iterm getNet]
  set cell NULL
  while {$net ne "NULL"} {
    if {[$iterm isInputSignal]} {
      set next [$net getFirstOutput]
    } else {
      set next NULL
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne [$iterm getInst]} {
          set next $load
        }
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set cell [$next getInst]
    if {![string match hold* [$cell getName]]} {
      break
    }
    set net [[$cell findITerm [expr {[$iterm isInputSignal] ? "A" : "Y"}]] getNet]
  }
  if {$cell eq "NULL" || [$cell getPlacementStatus] ne "FIRM"} {
    error "strip cells: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has none"
  }
  return $cell
}

set strip_sizes  {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set strip_cells  {}
set strip_grown  {}
set strip_left   0
foreach tile [[ord::get_db_block] getInsts] {
  if {![[$tile getMaster] isBlock]} {
    continue
  }
  foreach iterm [$tile getITerms] {
    if {[string match pe_* [[$iterm getMTerm] getName]]} {
      lappend strip_cells [strip_cell $iterm] [expr {[$iterm isInputSignal] ? 18 : 24}]
    }
  }
}
foreach {cell target} $strip_cells {
  set name   [get_full_name [get_cells [$cell getName]]]
  set output [get_pins $name/Y]
  if {[pin_slack $output min ff] >= $target} {
    continue
  }
  set kept [[$cell getMaster] getName]
  regexp {^(\w+?)_ASAP7_75t_(\w+)$} $kept -> size vt
  $cell setDoNotTouch 0
  foreach larger [lrange $strip_sizes [expr {[lsearch $strip_sizes $size] + 1}] end] {
    set before [[$cell getMaster] getName]
    replace_cell [get_cells $name] ${larger}_ASAP7_75t_$vt
    if {[pin_slack $output max ss] < 30} {
      replace_cell [get_cells $name] $before
      break
    }
    if {[pin_slack $output min ff] >= $target} {
      break
    }
  }
  if {[[$cell getMaster] getName] ne $kept} {
    if {[pin_slack $output min ff] >= 12} {
      $cell setPlacementStatus PLACED
      lappend strip_grown $cell
    } else {
      replace_cell [get_cells $name] $kept
      incr strip_left
    }
  }
  $cell setDoNotTouch 1
}
puts "strip cells: [expr {[llength $strip_cells] / 2}], grown [llength $strip_grown], left to the repair $strip_left"

repair_timing -hold -hold_margin 10 -setup_margin 30 {*}$hold_repair_options

# At SS the FF margin leaves the shift paths without logic, between flops
# on one clock leaf, at about 27 ps of hold (27.0 ps at sign-off on the
# top of record Release 03, against 27.9 ps at Release 1.1). Each end under
# 30 ps at SS gets one HB1xp67 (up to 28 ps at SS) ahead of its pin, if its
# setup keeps the 30 ps that the repair keeps after that. Ports are left.
set hold_pads 0
foreach path [find_timing_paths -path_delay min -corner ss -slack_max 30 \
                -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  set end [get_property $path endpoint]
  if {[string first / [get_full_name $end]] < 0} {
    continue
  }
  if {[pin_slack $end max ss] < 60} {
    puts "hold pad at SS: [get_full_name $end] left for its setup"
    continue
  }
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [list $end] \
    -buffer_name hold_ss -net_name hold_ss_net
  incr hold_pads
}
puts "hold pads at SS: $hold_pads"

# A delay cell put at the driver end of a long activation wire broke the
# slew limit (0.42 ns) and setup by 23 ps, so slew and load are repaired
# once more over the new cells.
repair_design
detailed_placement
foreach cell $strip_grown {
  $cell setPlacementStatus FIRM
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill and decap go in before the last routing pass, which clears any decap
# that meets a wire.
filler_placement $fill_cells
global_connect
check_placement -verbose

global_route -end_incremental
detailed_route -output_drc $report_dir/drc.rpt

# The trim of Release 1.2, which made the repair's delay cells smaller on
# routed ends under 30 ps of setup, is gone: in the fourteen trunk builds of
# record Clock 03 (b1 to b13 and dev) it made no cell smaller.

# Worst slacks on the final wires, for the record of the floors above
read_open_extraction route_final
foreach corner $platform_corners {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end \
     > $report_dir/slack_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end \
    >> $report_dir/slack_$corner.txt
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
check_scan_chains 64 71
save_stage route
