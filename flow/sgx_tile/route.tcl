# ============================================================================
# route.tcl : tile global and detailed routing
# ============================================================================

source flow/common/stage.tcl
source flow/common/scan.tcl

open_stage cts 1
source $::env(FLOW_TOOL_SETTINGS)
set_routing_layers -signal M2-M6 -clock M2-M6
file mkdir $build_dir/reports/route

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -verbose \
  -congestion_report_file $build_dir/reports/route/congestion.rpt

# Repair on global-route wires; the routes of the cells that it moves or
# adds are updated at the end.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage global_route
save_stage global_route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Fill goes in first, since decap cells added after routing can break the
# spacing to wires.
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $build_dir/reports/route/drc_first.rpt

# ----------------------------------------------------------------------------
# Hold repair on extracted wires
# ----------------------------------------------------------------------------
# Hold is repaired on the extracted wires, at both corners, and the
# touched nets are routed again. Placement and global-route wires read hold
# 7 to 30 ps worse at FF, and repairs on them padded most ports twice over.
# 10 ps are kept in hand, since flat timing at the top reads hold inside a
# block 4 to 6 ps worse than the block alone. The port budgets are read
# again behind the extracted clock tree, which moves their reference
# register.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route_repair.spef
foreach corner $platform_corners {
  read_spef -corner $corner $build_dir/route_repair.spef
}

# ----------------------------------------------------------------------------
# Clock gates at the late end of the tree
# ----------------------------------------------------------------------------
# A few small LVT gates behind slow leaves arrive several ps after the rest
# of the tree on extracted wires. Each gate whose latest register comes more
# than 20 ps after the tile's earliest one at SS takes the SLVT cell of its
# size, which has the same footprint, so placement and wires stay. The
# bound leaves 2.6 ps of the tile's 22.6 ps skew goal to the hold repair's
# reroute.
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set arrivals [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
}
set earliest      [tcl::mathfunc::min {*}[dict values $arrivals]]
set gates_blind   0
set gates_swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICG\w+_ASAP7_75t)_[LR]$} $master -> stem]} {
    continue
  }

  # Registers behind the gate, through the tree's buffers. The database
  # escapes brackets in names, the timer does not.
  set latest $earliest
  set sinks  0
  set nets   [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set name [string map [list "\\" ""] [$iterm getName]]
      if {[dict exists $arrivals $name]} {
        set latest [expr {max($latest, [dict get $arrivals $name])}]
        incr sinks
      } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  if {$sinks == 0} {
    puts "late gate check: [$inst getName] reaches no register"
    incr gates_blind
    continue
  }

  set faster [[ord::get_db] findMaster ${stem}_SL]
  if {$latest - $earliest > 20.0 && $faster ne "NULL"} {
    puts [format "late gate %s %s to %s, latest register %.1f ps after the earliest" \
            [$inst getName] $master ${stem}_SL [expr {$latest - $earliest}]]
    $inst swapMaster $faster
    incr gates_swapped
  }
}
if {$gates_blind > 0} {
  error "late clock gates: $gates_blind gates reach no register"
}
puts "late gates swapped: $gates_swapped"

read_flow_constraints
foreach corner $platform_corners {
  read_spef -corner $corner $build_dir/route_repair.spef
}

# The repair pads an end at the first point of its path where setup allows,
# which for an input is the port, ahead of all its paths. A first pass
# keeps 80 ps of setup (the 75.7 ps of Release 1.1 and some for the
# reroute), so such a pad is refused and the end is padded on its own
# branch. The second pass keeps 60 ps for any end that the first left.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 10 -setup_margin 80 {*}$hold_repair_options
repair_timing -hold -hold_margin 10 -setup_margin 60 {*}$hold_repair_options

# Register paths that flat timing reads at the tile's own hold. The shift
# path that set flat hold at FF (+9.35 ps, in every tile) met the repair's
# margin on the router's extraction and read 0.6 ps under it at sign-off.
# Each register-to-register end under 11 ps at FF gets one HB1xp67, if its
# setup keeps 60 ps.
set register_pads 0
foreach path [find_timing_paths -path_delay min -corner ff -slack_max 11 \
                -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_property $path endpoint]
  if {[string first / $start] < 0 || [string first / [get_full_name $end]] < 0} {
    continue
  }
  set setup [find_timing_paths -through $end -path_delay max -corner ss]
  if {[llength $setup] == 0 || [get_property [lindex $setup 0] slack] < 60} {
    puts "register pad: [get_full_name $end] left for its setup"
    continue
  }
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [list $end] \
    -buffer_name hold_reg -net_name hold_reg_net
  incr register_pads
}
puts "register pads: $register_pads"
repair_design
detailed_placement
filler_placement $fill_cells
global_connect
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/route/drc.rpt

# ----------------------------------------------------------------------------
# Extraction and save
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
check_scan_chains 0 7
save_stage route
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
foreach corner $platform_corners {
  read_spef -corner $corner $build_dir/route.spef
}
report_stage route
report_clock_skew                       > $build_dir/reports/route/skew.txt
report_clock_skew -hold -corner ff     >> $build_dir/reports/route/skew.txt
