# ============================================================================
# place.tcl : tile placement, scan stitching and repair
# ============================================================================

source flow/common/stage.tcl
source flow/common/scan.tcl

open_stage floorplan
set_routing_layers -signal M2-M6 -clock M2-M6

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density 0.62

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Eight chains of equal length, one a vertical strip, each from scan_in[c]
# up its strip and back to scan_out[c].
set chains [order_scan_chains [scan_flops_of_clock clk] 8 2.16]
for {set c 0} {$c < 8} {incr c} {
  stitch_scan_chain [lindex $chains $c] "scan_in\[$c\]" "scan_out\[$c\]"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_driver
repair_design
repair_timing -setup

# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
check_scan_chains 0 7

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage place
save_stage place
