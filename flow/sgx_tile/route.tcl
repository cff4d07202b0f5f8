# ============================================================================
# route.tcl : tile global and detailed routing
# ============================================================================

source flow/common/stage.tcl

open_stage cts 1
set_routing_layers -signal M2-M6 -clock M2-M6
file mkdir $build_dir/reports/route

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -verbose \
  -congestion_report_file $build_dir/reports/route/congestion.rpt

# Repair on global-route wires; the routes of the cells that it moves or
# adds are updated at the end.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -hold -hold_margin 12
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage global_route
save_stage global_route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Fill goes in first, since decap cells added after routing can break the
# spacing to wires.
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $build_dir/reports/route/drc.rpt

# ----------------------------------------------------------------------------
# Extraction and save
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage route
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
foreach corner $platform_corners {
  read_spef -corner $corner $build_dir/route.spef
}
report_stage route
report_clock_skew                       > $build_dir/reports/route/skew.txt
report_clock_skew -hold -corner ff     >> $build_dir/reports/route/skew.txt
