# ============================================================================
# handoff_readback.tcl : timer read-back of one level's hand-off views
# ============================================================================

source flow/common/cells.tcl

set level   $::env(HANDOFF_LEVEL)
set blocks  $::env(HANDOFF_BLOCKS)
set handoff $::env(HANDOFF_DIR)
set dir     $handoff/$level

# A view that is missing or empty stops the session with its name.
proc view {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing view $path"
  }
  return $path
}

proc note {text} {
  puts "NOTE $::level: $text"
}

if {[catch {

# ----------------------------------------------------------------------------
# Kit and block views
# ----------------------------------------------------------------------------
define_corners ss ff
set ss_libraries {}
foreach corner {ss ff} {
  foreach vt {LVT SLVT} {
    foreach file [platform_liberty $corner $vt] {
      read_liberty -corner $corner $file
      if {$corner eq "ss"} {
        lappend ss_libraries $file
      }
    }
  }
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

foreach block $blocks {
  read_lef [view $handoff/$block/$block.lef]
  foreach corner {ss ff} {
    read_liberty -corner $corner [view $handoff/$block/${block}_$corner.lib]
  }
  lappend ss_libraries $handoff/$block/${block}_ss.lib
  note "block $block: LEF and Liberty at ss and ff read"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The netlist with physical cells is linked first and then replaced by the
# one without, which is the one timed.
read_verilog [view $dir/${level}_physical.v]
link_design $level
set physical_cells [llength [[ord::get_db_block] getInsts]]

read_verilog [view $dir/$level.v]
link_design $level
set block        [ord::get_db_block]
set logic_cells  [llength [$block getInsts]]
set ports        [llength [$block getBTerms]]

if {$physical_cells <= $logic_cells} {
  error "netlist with physical cells has $physical_cells instances, not more than $logic_cells"
}
note "netlists linked: $logic_cells instances, $physical_cells with physical cells, $ports ports"

# ----------------------------------------------------------------------------
# Constraints of each mode and parasitics
# ----------------------------------------------------------------------------
# The hand-off's SDC must stand alone: it may source no file, and each port
# budget names its reference pin, since an integrator's timer has no
# procedure to find one. A delay command without -reference_pin, a source
# command or a call of the sign-off procedures stops the session. The
# functional mode takes over the corners' scenes; shift gets one scene at
# SS of its own.
proc standalone_sdc {path} {
  set stream [open $path]
  set text   [string map [list "\\\n" " "] [read $stream]]
  close $stream
  set budgets 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*source\s} $line] || [regexp {(at_mean_arrival|mean_clock_arrival)} $line]} {
      error "[file tail $path] depends on the sign-off installation: $line"
    }
    if {[regexp {^\s*set_(input|output)_delay\s} $line]} {
      if {![regexp {\s-reference_pin\s} $line]} {
        error "[file tail $path] has a budget without a reference: $line"
      }
      incr budgets
    }
  }
  if {$budgets == 0} {
    error "[file tail $path] sets no port budget"
  }
  note "[file tail $path]: $budgets port budgets, each with a reference pin, no file sourced"
  return $path
}

read_sdc -mode func  [standalone_sdc [view $dir/${level}_func.sdc]]
read_sdc -mode shift [standalone_sdc [view $dir/${level}_shift.sdc]]
if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
  error "the sign-off procedures were loaded while the constraints were read"
}
define_scene shift_ss -mode shift -liberty $ss_libraries

read_spef [view $dir/$level.spef]
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation

foreach {mode scene} {func ss shift shift_ss} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -scenes $scene]
  if {[llength $paths] == 0} {
    error "no path timed in mode $mode"
  }
  report_checks -path_delay max -group_path_count 1 -scenes $scene
  note "mode $mode at ss: worst setup slack [get_property [lindex $paths 0] slack] ps"
}

# ----------------------------------------------------------------------------
# Own abstract and timing models
# ----------------------------------------------------------------------------
read_lef [view $dir/$level.lef]
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL" || $master eq ""} {
  error "$level.lef holds no macro $level"
}
set signal_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
if {$signal_pins != $ports} {
  error "$level.lef has $signal_pins signal pins against $ports ports"
}
note "LEF macro $level: $signal_pins signal pins"

foreach corner {ss ff tt} {
  read_liberty -corner ss [view $dir/${level}_$corner.lib]
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {[llength $cell] == 0} {
    error "${level}_$corner.lib holds no cell $level"
  }
  note "Liberty ${level}_$corner: cell $level with [llength [get_lib_pins ${level}_$corner/$level/*]] pins"
}

} failure]} {
  puts "HANDOFF READBACK FAIL $level: $failure"
  exit 1
}
puts "HANDOFF READBACK PASS $level"
