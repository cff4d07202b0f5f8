# ============================================================================
# sgx_tile_shift.sdc : scan shift mode of the tile
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan multiplexers select the chain and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] sgx_tile_common.sdc]

# ----------------------------------------------------------------------------
# Every port
# ----------------------------------------------------------------------------
# The top's 3.0 ns shift budget less 0.5 ns for its spine wires and buffers
set_input_delay  {*}$outside -max 3500 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 3500 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
