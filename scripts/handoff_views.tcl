# ============================================================================
# handoff_views.tcl : abstract LEF and one corner's model of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints without input drive
# ----------------------------------------------------------------------------
# As for the tile's views, the model is written from a copy of the SDC files
# without set_driving_cell, which would count the port driver into every
# arc. The chip supplies its own drivers.
set view_dir $::env(VIEW_DIR)
set sdc_copy $view_dir/sdc
file mkdir $sdc_copy

foreach file [glob -directory [file dirname $::env(FLOW_SDC)] $::env(FLOW_LEVEL)_*.sdc] {
  set input  [open $file]
  set output [open $sdc_copy/[file tail $file] w]
  foreach line [split [read -nonewline $input] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
}
set ::env(FLOW_SDC) $sdc_copy/[file tail $::env(FLOW_SDC)]

# ----------------------------------------------------------------------------
# Final database with the tile's views, one corner
# ----------------------------------------------------------------------------
# One corner a session: with several loaded, every model would take the
# slow corner's clock-to-output.
set platform_corners $::env(VIEW_CORNER)
source flow/common/stage.tcl
source flow/sgx_top/tile_views.tcl
source flow/sgx_top/timing.tcl

open_stage final 1
read_spef $build_dir/final.spef
read_top_constraints
read_spef $build_dir/final.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -corner $platform_corners -library_name ${level}_$platform_corners \
  $view_dir/${level}_$platform_corners.lib

if {$platform_corners eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
