# ============================================================================
# route.tcl : top detailed routing, repair on extracted wires, fill
# ============================================================================

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/sgx_top/tile_views.tcl
source flow/sgx_top/timing.tcl
source flow/sgx_top/hold_cells.tcl

open_stage global_route 1
source $::env(FLOW_TOOL_SETTINGS)

set_routing_layers -signal $signal_layer_lowest-M7 -clock M4-M7
set report_dir $build_dir/reports/route
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router follows the global route's guides kept in the database.
detailed_route -output_drc $report_dir/drc_first.rpt

# ----------------------------------------------------------------------------
# Hold repair on extracted wires
# ----------------------------------------------------------------------------
# Hold is repaired here alone, once, and only the nets that this touches
# are routed again. The global route's wires read the clock trunk to the
# tiles up to 80 ps slower than extraction does, and hold repaired on them
# put some 8,000 delay cells on PE paths that kept 50 to 90 ps once
# extracted. Setup is left as routed: repaired here it sized down some
# 12,000 cells, and the broadcast then missed by 100 ps once routed again.
#
# The hold repair is timed on parasitics from the open extractor that
# sign-off runs. The router's own extraction read the clock trunk faster:
# at FF it put the west broadcast registers' clock 12.6 ps earlier and the
# stream input's 7.3 ps earlier than sign-off did, so the repair met 12.8 ps
# of hold between them where sign-off read 2.7 ps. With the same SPEF the
# router's timer gives sign-off's figure. The margin is 10 ps, which ended
# 9.8 ps over at FF on that SPEF; 8 ps ended 6.4 ps over, and 12 ps 11.8 ps
# over with 440 more delay cells. Setup keeps 30 ps, since a delay cell of
# 76 ps on gather_ready otherwise took setup from 25 to 9 ps.
write_def $build_dir/route_first.def
set ::env(EXTRACT_DEF)       $build_dir/route_first.def
set ::env(EXTRACT_BLOCK_LEF) $tile_lef
set ::env(EXTRACT_SPEF)      $build_dir/route_repair.spef
exec $::env(FLOW_EXTRACTOR) -no_splash -exit flow/sgx_top/extract.tcl \
  >& $build_dir/route_extract.log
foreach corner $platform_corners {
  read_spef -corner $corner $build_dir/route_repair.spef
}
read_top_constraints
foreach corner $platform_corners {
  read_spef -corner $corner $build_dir/route_repair.spef
}
global_route -start_incremental
repair_timing -hold -hold_margin 10 -setup_margin 30 {*}$hold_repair_options

# At SS the margin binds nowhere, and the top's worst hold there is a scan
# shift path from an ungated register into a gated one, whose clock comes
# late through its gate (27.0 ps at sign-off on Release 1.2's first layout,
# against 27.9 ps at Release 1.1). Ends under 30 ps at SS on these wires get
# one delay cell, 2 ps above that figure for the wires still to come.
puts "hold pads at SS: [pad_hold_at_ss 30 30]"

# A delay cell put at the driver end of a long activation wire broke the
# slew limit (0.42 ns) and setup by 23 ps, so slew and load are repaired
# once more over the new cells.
repair_design
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill and decap go in before the last routing pass, which clears any decap
# that meets a wire.
filler_placement $fill_cells
global_connect
check_placement -verbose

global_route -end_incremental
detailed_route -output_drc $report_dir/drc_second.rpt

# ----------------------------------------------------------------------------
# Hold cells trimmed on the routed wires
# ----------------------------------------------------------------------------
# The hold repair keeps 30 ps of setup with its new cells' wires estimated.
# On Release 1.2's first layout, pe_ret_valid[15] into tile 0 read +13.7 ps
# of setup at sign-off behind an HB2xp67 of the repair (44 ps at SS), with
# 29.1 ps of hold at FF to spare. The routed layout is extracted again, and
# each hold cell on an end under 30 ps of setup is made smaller while every
# path through it keeps 20 ps of hold at SS and FF: the repair's margin of
# 10 ps, and about 8 ps by which flat timing reads the PE return inputs
# worse than the top does with the tile's views (the budgets' reference and
# the views' parasitics).
write_def $build_dir/route_second.def
set ::env(EXTRACT_DEF)  $build_dir/route_second.def
set ::env(EXTRACT_SPEF) $build_dir/route_trim.spef
exec $::env(FLOW_EXTRACTOR) -no_splash -exit flow/sgx_top/extract.tcl \
  >& $build_dir/route_trim_extract.log
foreach corner $platform_corners {
  read_spef -corner $corner $build_dir/route_trim.spef
}
read_top_constraints
foreach corner $platform_corners {
  read_spef -corner $corner $build_dir/route_trim.spef
}
global_route -start_incremental
set trimmed [trim_hold_cells 30 20]
puts "hold cells trimmed: [llength $trimmed]"

# A smaller cell leaves a gap of a site or two beside it, filled again.
filler_placement -prefix trim_fill_ $fill_cells
global_connect
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $report_dir/drc.rpt

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
check_scan_chains 64 71
save_stage route
