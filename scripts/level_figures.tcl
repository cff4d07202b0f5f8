# ============================================================================
# level_figures.tcl : SLVT share, utilization and clock figures of a level
# ============================================================================
# Times are in ps, the unit of the ASAP7 libraries.

set build_dir $::env(FIGURES_BUILD)
set level     $::env(FIGURES_LEVEL)
set corner    $::env(FIGURES_CORNER)
set level_dir $build_dir/$level
set failures  {}

proc fail {text} {
  global level corner
  puts "LEVEL FIGURES FAIL $level $corner: $text"
  exit 1
}

proc figure {name value} {
  global level
  puts [format "FIGURE %s_%s %s" $level $name $value]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The layout and the extracted parasitics of the last routed stage. A DEF
# given in FIGURES_DEF replaces the layout, with the same parasitics.
set stage ""
foreach candidate {final route} {
  if {[file exists $level_dir/$candidate.def] && [file exists $level_dir/$candidate.spef]} {
    set stage $candidate
    break
  }
}
if {$stage eq ""} {
  fail "missing input, no routed DEF and SPEF in $level_dir"
}
set def_file  $level_dir/$stage.def
set spef_file $level_dir/$stage.spef
if {[info exists ::env(FIGURES_DEF)] && $::env(FIGURES_DEF) ne ""} {
  set def_file $::env(FIGURES_DEF)
}

set sdc_file constraints/${level}_func.sdc
set hardened_blocks {}
if {$level eq "sgx_top"} {
  set hardened_blocks sgx_tile
}
foreach file [list $def_file $sdc_file] {
  if {![file exists $file]} {
    fail "missing input, no $file"
  }
}
foreach hardened $hardened_blocks {
  set views $build_dir/$hardened/views
  foreach file [list $views/$hardened.lef $views/${hardened}_$corner.lib] {
    if {![file exists $file]} {
      fail "missing input, no $file"
    }
  }
}
puts "NOTE $level $stage, layout $def_file, corner $corner"

# ----------------------------------------------------------------------------
# Layout and timing
# ----------------------------------------------------------------------------
set platform_corners $corner
source flow/common/platform.tcl

read_platform_lefs
foreach hardened $hardened_blocks {
  read_lef     $build_dir/$hardened/views/$hardened.lef
  read_liberty $build_dir/$hardened/views/${hardened}_$corner.lib
}
read_def $def_file

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Taps, fill and decap have no function and are left out of every count,
# as are the hardened blocks. SLVT masters end in _SL. These figures do not
# depend on the corner and are taken in the slow corner's session alone.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

if {$corner eq "ss"} {
  set cells     0
  set slvt      0
  set gates     0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || $name eq $tap_cell || $name in $fill_cells} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match ICG* $name]} {
      incr gates
    }
  }
  if {$cells == 0} {
    fail "no cells in $def_file"
  }

  # Rows give the area that cells may take, which leaves out the top's
  # tile row and its channels.
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin])}]
  }
  set slvt_share  [expr {100.0 * $slvt / $cells}]
  set utilization [expr {100.0 * $cell_area / $row_area}]

  figure cells           $cells
  figure slvt_cells      $slvt
  figure slvt_share_pct  [format %.2f $slvt_share]
  figure clock_gates     $gates
  figure cell_area_um2   [format %.1f [expr {$cell_area / $dbu / $dbu}]]
  figure utilization_pct [format %.2f $utilization]

  # SLVT at most a quarter of the cells, at each level
  if {$slvt_share > 25.0} {
    lappend failures "SLVT share [format %.2f $slvt_share]% over 25%"
  }

  # Registers behind clock gates
  if {$gates == 0} {
    lappend failures "no clock gates"
  }
}

# ----------------------------------------------------------------------------
# Clock latency and skew
# ----------------------------------------------------------------------------
# Arrivals at the clock pins of the level's own flops, without the 5%
# derates, so that the spread is the tree's own. With one corner in the
# session, the late rising arrival is this corner's.
set_timing_derate -early 1.0
set_timing_derate -late  1.0

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] in $hardened_blocks} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    lappend failures "no clock arrivals of $clock_name (section missing)"
    continue
  }
  set sorted [lsort -real $arrivals]
  set low    [lindex $sorted 0]
  set high   [lindex $sorted end]
  set mean   [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  figure ${clock_name}_registers_$corner           [llength $arrivals]
  figure ${clock_name}_insertion_mean_${corner}_ps [format %.1f $mean]
  figure ${clock_name}_insertion_max_${corner}_ps  [format %.1f $high]
  figure ${clock_name}_skew_${corner}_ps           [format %.1f [expr {$high - $low}]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures] > 0} {
  fail [join $failures ", "]
}
puts "LEVEL FIGURES PASS $level $corner"
