# ============================================================================
# final.tcl : top fill check, final database and parasitics
# ============================================================================

source flow/common/stage.tcl
source flow/sgx_top/tile_views.tcl
source flow/sgx_top/timing.tcl

open_stage route 1
set report_dir $build_dir/reports/final
file mkdir $report_dir

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Every row was filled ahead of routing. A gap here would need fill over
# finished wires, so the stage stops instead of filling it.
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {wide([$box dx]) * [$box dy]}]
}

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cell_area [expr {wide([$master getWidth]) * [$master getHeight]}]
  }
}

if {$cell_area != $row_area} {
  error [format "rows not filled: cells cover %.4f of the row area" \
    [expr {double($cell_area) / $row_area}]]
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $platform_corners {
  read_spef -corner $corner $build_dir/final.spef
}
read_top_constraints
foreach corner $platform_corners {
  read_spef -corner $corner $build_dir/final.spef
}

report_stage final
report_clock_skew                            > $report_dir/skew.txt
report_clock_skew -include_internal_latency >> $report_dir/skew.txt
report_clock_skew -hold -corner ff          >> $report_dir/skew.txt
report_clock_latency -include_internal_latency > $report_dir/latency.txt
