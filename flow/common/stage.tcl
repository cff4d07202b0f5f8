# ============================================================================
# stage.tcl : open, time and save a layout stage
# ============================================================================

source [file join [file dirname [info script]] platform.tcl]

# level, its build folder and its functional constraints, from make
set level     $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_DIR)
set sdc_file  $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Constraints for layout
# ----------------------------------------------------------------------------
# The functional SDC is read, and scan_en is then let go: the shift paths
# (flop to scan input) get their hold repair in layout, and scan_en gets
# its buffer tree. Sign-off holds scan_en by case analysis in each mode.
#
# Behind the clock tree, ::clock_tree_built makes the port budgets count from
# the mean arrival at the registers, and the clocks are propagated.
proc read_flow_constraints {} {
  global sdc_file
  read_sdc $sdc_file
  unset_case_analysis [get_ports scan_en]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# ----------------------------------------------------------------------------
# Open and save
# ----------------------------------------------------------------------------
proc open_stage {previous {clock_tree_built 0}} {
  global build_dir
  set ::clock_tree_built $clock_tree_built
  read_db $build_dir/$previous.odb
  read_flow_constraints
  set_platform_rc
}

# The netlist leaves out taps and fill, which have no function.
proc save_stage {name} {
  global build_dir tap_cell fill_cells
  write_db      $build_dir/$name.odb
  write_def     $build_dir/$name.def
  write_verilog -remove_cells [concat $tap_cell $fill_cells] $build_dir/$name.v
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc report_stage {name} {
  global build_dir
  set report $build_dir/reports/$name
  file mkdir $report
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded                    > $report/setup.txt
  report_checks -path_delay min -group_path_count 10 > $report/hold.txt
  report_worst_slack -max                          > $report/summary.txt
  report_worst_slack -min                         >> $report/summary.txt
  report_tns                                      >> $report/summary.txt
  report_design_area                              >> $report/summary.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                   > $report/electrical.txt
  report_cell_counts $report/summary.txt
}

# Cells by kind: the SLVT share is held to 25% of all cells.
proc report_cell_counts {file} {
  global tap_cell fill_cells
  set total 0
  set counts [dict create slvt 0 clock_buffers 0 hold_buffers 0 scan_flops 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tap_cell || $master in $fill_cells} {
      continue
    }
    incr total
    if {[string match *_SL $master]}          { dict incr counts slvt }
    if {[string match clkbuf* [$inst getName]]} { dict incr counts clock_buffers }
    if {[string match hold* [$inst getName]]}   { dict incr counts hold_buffers }
    if {[string match SDFH* $master]}         { dict incr counts scan_flops }
  }
  set channel [open $file a]
  puts $channel [format "%-14s %6d" cells $total]
  dict for {kind count} $counts {
    puts $channel [format "%-14s %6d  %5.1f%%" $kind $count [expr {100.0 * $count / $total}]]
  }
  close $channel
}
