# ============================================================================
# place.tcl : top placement, scan stitching and repair
# ============================================================================

source flow/common/stage.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/sgx_top/tile_views.tcl

open_stage floorplan
source $::env(FLOW_TOOL_SETTINGS)

set_routing_layers -signal $signal_layer_lowest-M7 -clock M4-M7

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Spine regions
# ----------------------------------------------------------------------------
# Registers that the data flow ties to a place in the spine are held in
# boxes. The activation stages stand about 200 um in from the west and east
# edges, so that each end span is short. The merge tree's first level stands
# under each tile pair (nodes 4 to 7), its second at a quarter and three
# quarters of the width (nodes 2 and 3), each in the spine's lower half,
# which the broadcast buses leave free on their way to the tiles' south
# edges. The root, the stream register and the broadcast registers are
# drawn to the centre by their pins and need no box.
set dbu         [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width   [expr {[[$block getDieArea] xMax] / double($dbu)}]
set spine_low   [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set spine_high  $die_width
set tile_edges  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set spine_high [expr {min($spine_high, [$box yMin] / double($dbu))}]
    lappend tile_edges [list [expr {[$box xMin] / double($dbu)}] \
                             [expr {[$box xMax] / double($dbu)}]]
  }
}
set tile_edges [lsort -real -index 0 $tile_edges]

proc spine_region {name x_centre half_width height pattern} {
  global block dbu spine_low
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {round(($x_centre - $half_width) * $dbu)}] [expr {round($spine_low * $dbu)}] \
    [expr {round(($x_centre + $half_width) * $dbu)}] [expr {round(($spine_low + $height) * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $region addInst $inst
      incr count
    }
  }
  puts [format "region %-16s x %7.1f um, %d cells" $name $x_centre $count]
}

set spine_height [expr {$spine_high - $spine_low}]
set node_height  24
set node_cells   {^u_merge_tree\.g_node\\?\[%d\\?\]\.}

spine_region act_west   200                          15 $spine_height {^u_act_pipe\.(west_|u_west_icg)}
spine_region act_east   [expr {$die_width - 200}]     15 $spine_height {^u_act_pipe\.(act_out_|u_east_icg)}
spine_region merge_west [expr {$die_width / 4}]       15 $node_height  [format $node_cells 2]
spine_region merge_east [expr {$die_width * 3 / 4}]   15 $node_height  [format $node_cells 3]
for {set pair 0} {$pair < 4} {incr pair} {
  set channel [expr {([lindex $tile_edges [expr {2 * $pair}] 1] + \
                      [lindex $tile_edges [expr {2 * $pair + 1}] 0]) / 2}]
  spine_region merge_pair$pair $channel 15 $node_height [format $node_cells [expr {4 + $pair}]]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density 0.60

# With regions defined, the placer leaves a few cells of the rest over the
# tile row in spite of its blockage. Each goes down to the spine's top row,
# where it belongs, before legalization can take it to the port strip.
set top_row 0
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y < round($spine_high * $dbu)} {
    set top_row [expr {max($top_row, $y)}]
  }
}
set pulled 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {![$inst isFixed] && $y > $top_row} {
    $inst setLocation $x $top_row
    incr pulled
  }
}
puts "cells pulled back into the spine: $pulled"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains 64 to 70 take the top's clk flops in seven strips from west to
# east, and chain 71 the reg_clk flops alone. Their ports were left without
# buffers by the floorplan (unread inputs and tied outputs), so each gets
# one now at its pin. A scan_out buffer drives its port alone, since the
# last flop of a chain also drives its own logic.
set chains [order_scan_chains [scan_flops_of_clock clk] 7 2.16]
for {set c 0} {$c < 7} {incr c} {
  stitch_scan_chain [lindex $chains $c] \
    "scan_in\[[expr {64 + $c}]\]" "scan_out\[[expr {64 + $c}]\]"
}
set register_chain [lindex [order_scan_chains [scan_flops_of_clock reg_clk] 1 2.16] 0]
stitch_scan_chain $register_chain "scan_in\[71\]" "scan_out\[71\]"

# The buffers' names leave out the port's brackets: a bracket inside a
# name is escaped differently in SPEF and Verilog, and sign-off's
# parasitics then missed these nets.
set port_buffer BUFx2_ASAP7_75t_L
foreach port [concat [bus_bits scan_in 64 71] [bus_bits scan_out 64 71]] {
  set box   [[$block findBTerm $port] getBBox]
  set place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $spine_low]
  set name  [string map {\[ "" \] ""} $port]
  if {[string match scan_in* $port]} {
    set net    [[$block findBTerm $port] getNet]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer \
                  -location $place -buffer_name ${name}_buffer -net_name ${name}_buffered]
  } else {
    set buffer [insert_buffer -load_pins [get_ports $port] -buffer_cell $port_buffer \
                  -location $place -buffer_name ${name}_buffer -net_name ${name}_buffered]
  }
  set_dont_touch $buffer
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Sizing keeps each cell's threshold voltage, here and in the later stages,
# so that SLVT cells come only from swaps on paths that miss. Sized for
# area as well, the repairs had made 22% of the cells SLVT against a limit
# of 25%.
set_opt_config -keep_sizing_vt 1
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
check_scan_chains 64 71

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage place
save_stage place
