# ============================================================================
# cts.tcl : tile clock tree and repair at both corners
# ============================================================================

source flow/common/stage.tcl
source flow/common/scan.tcl

open_stage place
set_routing_layers -signal M2-M6 -clock M2-M6

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree grows from clk at the south centre. Skew is bounded at 30 ps, so
# that registers on port paths stay within sign-off's 30 ps of the mean
# arrival.
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -max_skew 30
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
for {set c 0} {$c < 8} {incr c} {
  reorder_scan_chain "scan_in\[$c\]" "scan_out\[$c\]"
}
puts "idle buffers removed: [remove_idle_buffers]"

# ----------------------------------------------------------------------------
# Port budgets behind the tree
# ----------------------------------------------------------------------------
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_flow_constraints

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup at SS and hold at both corners. 12 ps of hold are kept in hand:
# flat timing at the top reads hold inside a block 4 to 6 ps worse than the
# block alone, and the routed tile ends about 2 ps under the margin.
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 12
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage cts
report_clock_skew                        > $build_dir/reports/cts/skew.txt
report_clock_latency                     > $build_dir/reports/cts/latency.txt
save_stage cts
