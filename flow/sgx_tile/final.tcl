# ============================================================================
# final.tcl : tile fill check, final database, parasitics and drop
# ============================================================================

# The typical corner too, for the power and drop estimate
set platform_corners {ss ff tt}
source flow/common/stage.tcl

open_stage route 1
file mkdir $build_dir/reports/final

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill and decap went in ahead of detailed routing. A site still open here
# would need fill over finished wires, which can break spacing, so the stage
# stops instead of filling it.
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {wide([$box dx]) * [$box dy]}]
}

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr cell_area [expr {wide([$master getWidth]) * [$master getHeight]}]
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

report_stage final
report_clock_skew                       > $build_dir/reports/final/skew.txt
report_clock_skew -hold -corner ff     >> $build_dir/reports/final/skew.txt

# ----------------------------------------------------------------------------
# Power and static drop estimate
# ----------------------------------------------------------------------------
# Vectorless, at the typical corner, with every input toggling in half of
# the cycles; the grid is fed over its M6 straps, which are the tile's
# supply pins. Sign-off measures the drop at the power of the testbench's
# workload instead.
set_power_activity -input -activity 0.5
report_power -corner tt                 > $build_dir/reports/final/power.txt

foreach net {VDD VSS} {
  tee -quiet -file $build_dir/reports/final/ir_$net.txt \
    [list analyze_power_grid -net $net -corner tt -source_type FULL \
       -voltage_file $build_dir/reports/final/ir_$net.csv]
}
