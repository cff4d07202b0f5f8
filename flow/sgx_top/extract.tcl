# ============================================================================
# extract.tcl : top parasitics by the open extractor
# ============================================================================
# Run by the open OpenROAD build on a DEF that the route stage writes. The
# route stage times its hold repair and the trim of its delay cells on it.

source flow/common/cells.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(EXTRACT_BLOCK_LEF)
read_def $::env(EXTRACT_DEF)

# ----------------------------------------------------------------------------
# Cut resistance
# ----------------------------------------------------------------------------
# The technology LEF gives the cuts no resistance. The kit's RC settings
# give one for each via layer, in kilo-ohms.
set tech   [ord::get_db_tech]
set stream [open $platform_dir/setRC.tcl]
set cuts   0
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $stream
if {$cuts == 0} {
  error "no via resistance found in $platform_dir/setRC.tcl"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
