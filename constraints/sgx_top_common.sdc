# ============================================================================
# sgx_top_common.sdc : margins, crossings and drive shared by top modes
# ============================================================================
# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk reg_clk}]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Register port crossing
# ----------------------------------------------------------------------------
# The two clocks are asynchronous. Request and acknowledge cross as levels
# through two-flop synchronizers, and address, write data and read data are
# held while those levels settle. Each crossing is bounded to one functional
# core period, so the held bits arrive ahead of the level that qualifies them.
set_max_delay 937 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n and reg_rst_n enter reset synchronizers only, so they get a bound of
# one functional core period to the first stage and no hold check.
set async_resets [get_ports {rst_n reg_rst_n}]
set_max_delay 937 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Reference for port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers: an ideal clock
# before the tree, the mean latency of the built tree after it.
source /opt/signoff/sdc.tcl
set core_outside     [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]
