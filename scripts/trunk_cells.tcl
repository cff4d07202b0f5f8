# ============================================================================
# trunk_cells.tcl : arrivals at each cell of the top's clock trunk
# ============================================================================
# A diagnosis of the trunk, not a check: for each clkbuf_trunk_* cell, its
# place, its late rising arrival at input and output, its output slew and
# the sinks of its net, at one corner, in ps, with the parasitics given.
# Inputs: TRACE_DB (a top database), TRACE_SPEF, REPORT_CORNER (ss or ff),
# and the flow's variables of the top (FLOW_LEVEL, FLOW_DIR, FLOW_SDC).

set platform_corners $::env(REPORT_CORNER)
source flow/common/stage.tcl
source flow/sgx_top/tile_views.tcl
set ::clock_tree_built 1
read_db $::env(TRACE_DB)
read_flow_constraints
set_platform_rc
read_spef $::env(TRACE_SPEF)

set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_trunk* $name]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set box [$inst getBBox]
  puts [format "%-32s %-22s (%7.2f,%5.2f) in %6.1f out %6.1f slew %5.1f fanout %d" \
    $name [[$inst getMaster] getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [get_property [get_pins $name/A] arrival_max_rise] [get_property [get_pins $name/Y] arrival_max_rise] \
    [get_property [get_pins $name/Y] slew_max_rise] [expr {[llength [$net getITerms]] - 1}]]
  incr count
}
if {$count == 0} {
  error "trunk cells: no clkbuf_trunk cell in $::env(TRACE_DB)"
}
