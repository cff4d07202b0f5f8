# ============================================================================
# views.tcl : abstract LEF and one corner's timing model of a level
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints without input drive
# ----------------------------------------------------------------------------
# The model would count a driving cell on the clock port into every arc, so
# the views read a copy of the level's SDC files without set_driving_cell.
# The level above supplies its own drivers.
set view_dir $::env(FLOW_DIR)/views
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
# Final database, one corner
# ----------------------------------------------------------------------------
# One corner a session: with several loaded, every model would take the
# slow corner's clock-to-output.
set platform_corners $::env(VIEW_CORNER)
source [file join [file dirname [info script]] stage.tcl]

open_stage final 1
read_spef $build_dir/final.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -corner $platform_corners -library_name ${level}_$platform_corners \
  $view_dir/${level}_$platform_corners.lib

if {$platform_corners eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
