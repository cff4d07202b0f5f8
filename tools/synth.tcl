# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================
# gatesyn tools/synth.tcl LEVEL OUT_DIR, run from the project's root. The
# environment gives SYNTH_RTL (the sources), SYNTH_SDC, SYNTH_THREADS,
# SYNTH_VT (LVT or "LVT SLVT"), SYNTH_EFFORT, SYNTH_BLACKBOXES (modules
# built elsewhere) and SYNTH_EXTRA_LIBS (their timing views, if any).

lassign $argv level out_dir

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

source flow/common/cells.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner only. The first file sets the units (ps, fF).
foreach vt [setting SYNTH_VT LVT] {
  read_liberty -dont_use $synth_dont_use [platform_liberty ss $vt]
}
foreach view [setting SYNTH_EXTRA_LIBS ""] {
  read_liberty $view
}
read_lef $tech_lef [lindex $cell_lefs 0]

set_tie_cells -high [list $tie_high_cell H] -low [list $tie_low_cell L] -per_port
set_thread_count [setting SYNTH_THREADS 4]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their names, polarity and number, so that sign-off's RTL
# check and the equivalence check pair them, and the scan swap finds a
# DFFHQN (QN only) behind each one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
set blackboxes [setting SYNTH_BLACKBOXES ""]
set rtl_options [list -top $level]
foreach module $blackboxes {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options -ignore_assertions [setting SYNTH_RTL [lsort [glob rtl/*.sv]]]

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC constraints/${level}_func.sdc]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
file mkdir $out_dir/stages
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_results                    > $out_dir/synth_results.txt
report_cell_usage                 > $out_dir/synth_cells.txt
report_estimate -path_count 4     > $out_dir/synth_estimate.txt
report_checks -path_count 20      > $out_dir/synth_paths.txt
report_self_check                 > $out_dir/synth_self_check.txt
write_register_record $out_dir/synth_registers.tsv
