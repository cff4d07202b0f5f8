# ============================================================================
# sgx_tile_common.sdc : margins, drive and load shared by the tile's modes
# ============================================================================
# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
# The tile's timing views are written without the drive, which the model
# would otherwise count into every arc; the top supplies its own drivers.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Reference for port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers: an ideal clock
# before the tree, the mean latency of the built tree after it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
