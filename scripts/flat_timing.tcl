# ============================================================================
# flat_timing.tcl : top and eight tiles timed flat, one mode and corner
# ============================================================================
# Times are in ps, the unit of the ASAP7 libraries.

set build_dir $::env(FLAT_BUILD)
set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set sdc_dir   $::env(FLAT_SDC_DIR)
set out_dir   $::env(FLAT_OUT)
set failures  {}
file mkdir $out_dir

proc fail {text} {
  global mode corner
  puts "FLAT TIMING FAIL $mode $corner: $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Each level gives the netlist and the extracted parasitics of its last
# routed stage. Until the top is routed, its placed database stands in with
# estimated parasitics.
#
# Within a full sign-off, FLAT_PARASITICS=signoff takes each level's SPEF
# from its sign-off run in place of the flow's. The flow's final SPEF comes
# from the router's own extraction, which reads clock wires faster than
# sign-off's extractor: at FF the worst hold path into a tile read 3.4 ps
# better on it than on sign-off's SPEF (Release 1.2 layouts). A routed
# level whose sign-off SPEF is missing then fails.
set parasitics [expr {[info exists ::env(FLAT_PARASITICS)] ? $::env(FLAT_PARASITICS) : "flow"}]
if {$parasitics ni {flow signoff}} {
  fail "FLAT_PARASITICS is $parasitics, not flow or signoff"
}

proc routed_level {level} {
  global build_dir parasitics corner
  foreach stage {final route} {
    set netlist $build_dir/$level/$stage.v
    set spef    $build_dir/$level/$stage.spef
    if {[file exists $netlist] && [file exists $spef]} {
      if {$parasitics eq "signoff"} {
        if {$stage ne "final"} {
          fail "missing input, $level has no final stage for sign-off parasitics"
        }
        set spef $build_dir/signoff/$level/parasitics/[string toupper $corner].spef
        if {![file exists $spef]} {
          fail "missing input, no sign-off parasitics $spef"
        }
        set stage "final, sign-off parasitics"
      }
      return [list $netlist $spef $stage]
    }
  }
  return {}
}

set tile [routed_level sgx_tile]
if {$tile eq ""} {
  fail "missing input, no routed netlist and SPEF of the tile in $build_dir/sgx_tile"
}
lassign $tile tile_netlist tile_spef tile_stage

set top [routed_level sgx_top]
set top_routed [expr {$top ne ""}]
if {$top_routed} {
  lassign $top top_netlist top_spef top_stage
} elseif {$parasitics eq "signoff"} {
  fail "missing input, the top is not routed"
} else {
  set top_netlist $out_dir/sgx_top_estimated.v
  set top_spef    $out_dir/sgx_top_estimated.spef
  set stage_file  $out_dir/sgx_top_estimated.stage
  if {![file exists $top_netlist] || ![file exists $top_spef] || ![file exists $stage_file]} {
    fail "missing input, the top is not routed and has no estimated parasitics in $out_dir"
  }
  set channel   [open $stage_file]
  set top_stage "[string trim [read $channel]], estimated"
  close $channel
}

set sdc_file $sdc_dir/sgx_top_$mode.sdc
if {![file exists $sdc_file]} {
  fail "missing input, no constraints $sdc_file"
}
puts "NOTE tile $tile_stage, top $top_stage, constraints $sdc_file"

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------
# Linked from Liberty alone, so the tiles stay hierarchical instances and
# each takes the tile's SPEF under its own path.
set platform_corners $corner
source flow/common/platform.tcl

read_verilog $top_netlist
read_verilog $tile_netlist
link_design sgx_top

set tiles [get_cells g_tile*]
if {[llength $tiles] != 8} {
  fail "expected 8 tile instances, found [llength $tiles]"
}

read_spef $top_spef
foreach instance $tiles {
  read_spef -path [get_full_name $instance] $tile_spef
}

# A driver whose net has no load has no wire, so neither SPEF holds it. Such
# drivers (an unused carry output of a full adder) are listed, not failed.
redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [redirect_string_end]
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially} $annotation -> partial]} {
  fail "parasitic annotation report unreadable"
}
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "parasitic annotation report names an unknown pin $name"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {$net ne ""} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                 [get_ports -quiet -of_objects $net]]
  }
  if {[llength $loads] == 0} {
    puts "NOTE driver without load and without parasitics: $name"
    incr unloaded
  }
}
set unannotated [expr {$unannotated - $unloaded}]
if {$unannotated > 0 || $partial > 0} {
  fail "$unannotated loaded drivers without parasitics and $partial in part"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival once a tree is built. A
# top that is only placed has no tree, and its clock port would drive every
# top register and tile root unbuffered, so its clocks stay ideal until the
# tree builder's buffers appear.
set tree_built [expr {$top_routed || [llength [get_cells -quiet clkbuf*]] > 0}]
set ::clock_tree_built $tree_built
read_sdc $sdc_file
if {$tree_built} {
  set_propagated_clock [all_clocks]
} else {
  puts "NOTE clocks ideal: the top has no clock tree yet"
}
if {!$top_routed} {
  puts "NOTE interim figures: the top is not routed, its wires are estimated"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e9} {
    fail "no $check paths timed (section missing)"
  }
  puts [format "FLAT %-5s %-2s %-5s wns %9.2f ps  tns %11.2f ps" $mode $corner $check $worst $total]
  puts [format "FIGURE flat_%s_wns_%s_%s_ps %.2f" $check $mode $corner $worst]
  puts [format "FIGURE flat_%s_tns_%s_%s_ps %.2f" $check $mode $corner $total]
  if {$worst < 0} {
    lappend failures "$check slack [format %.2f $worst] ps"
  }
}

# ----------------------------------------------------------------------------
# Paths across the tile boundary
# ----------------------------------------------------------------------------
# The worst paths through any tile pin, one per endpoint, each listed by
# its ends and written out in full.
set tile_pins [get_pins -of_objects $tiles]
set path_count 5

foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -through $tile_pins -path_delay $side -sort_by_slack \
              -group_path_count $path_count -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    fail "no $check paths across the tile boundary (section missing)"
  }
  foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
    puts [format "PATH %-5s %9.2f  %s -> %s" $check [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  report_checks -through $tile_pins -path_delay $side -sort_by_slack \
    -group_path_count $path_count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {capacitance slew fanout} \
    > $out_dir/${mode}_${corner}_$check.txt
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures] > 0} {
  fail [join $failures ", "]
}
puts "FLAT TIMING PASS $mode $corner"
