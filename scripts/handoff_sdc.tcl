# ============================================================================
# handoff_sdc.tcl : one level's constraints of one mode, with every port
# budget's reference resolved, for a timer without the sign-off procedures
# ============================================================================
# The project's SDC files place each port budget against the register whose
# clock arrives nearest the mean of the built tree, through a procedure that
# the sign-off installation provides. This session reads the final database
# with its parasitics at SS and FF, reads the mode's SDC as sign-off does,
# so that the procedure picks the register nearest the mean at both corners,
# and writes the constraints back out with that register's clock pin named
# as the reference of every budget. The written file sources nothing.

source flow/common/cells.tcl

set level  $::env(HANDOFF_LEVEL)
set mode   $::env(HANDOFF_MODE)
set build  $::env(HANDOFF_BUILD)
set blocks $::env(HANDOFF_BLOCKS)
set output $::env(HANDOFF_SDC)

if {[catch {

define_corners ss ff
foreach corner {ss ff} {
  foreach vt {LVT SLVT} {
    foreach file [platform_liberty $corner $vt] {
      read_liberty -corner $corner $file
    }
  }
  foreach block $blocks {
    read_liberty -corner $corner $build/$block/views/${block}_$corner.lib
  }
}

read_db    $build/$level/final.odb
read_spef  $build/$level/final.spef

set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc

write_sdc -no_timestamp $output.body

# Header, then the constraints as written
set body [open $output.body]
set text [read $body]
close $body
file delete $output.body

set stream [open $output w]
puts $stream "# $level, mode $mode: constraints/${level}_$mode.sdc with its common file, read on the"
puts $stream "# final layout with sign-off's reference for each port budget, the register"
puts $stream "# clock pin nearest the mean arrival of the built tree at SS and FF, and"
puts $stream "# written back by the timer. Written by make handoff; edit the source files."
puts -nonewline $stream $text
close $stream

} failure]} {
  puts "HANDOFF SDC FAIL $level $mode: $failure"
  exit 1
}
puts "HANDOFF SDC PASS $level $mode"
