# ============================================================================
# timing.tcl : top constraints behind the clock tree
# ============================================================================

# The port budgets count from a register whose clock arrives near the mean,
# picked as the constraints are read. A stage reads them again once its
# wires are estimated or extracted, since a reference picked on bare clock
# nets came 37 ps early at SS; the wires are then estimated or read again,
# because loads set by the constraints come after them.
#
# Scan inputs carry data in shift mode only. Their hold there counts from
# the mean arrival as at every port, but the functional constraints give
# them a maximum delay alone, so layout adds the hold bound.
proc read_top_constraints {} {
  read_flow_constraints
  set core_scan_in {}
  for {set chain 0} {$chain < 71} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
  }
  set_input_delay -min 0 {*}[at_mean_arrival clk]     [get_ports $core_scan_in]
  set_input_delay -min 0 {*}[at_mean_arrival reg_clk] [get_ports {scan_in[71]}]
}
