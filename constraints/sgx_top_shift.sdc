# ============================================================================
# sgx_top_shift.sdc : scan shift mode of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan multiplexers select the chains and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] sgx_top_common.sdc]

# ----------------------------------------------------------------------------
# Register port and its chain (reg_clk)
# ----------------------------------------------------------------------------
set register_in  [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[71]}]
set register_out [get_ports {reg_ack reg_rdata* scan_out[71]}]

set_input_delay  {*}$register_outside -max 3000 $register_in
set_input_delay  {*}$register_outside -min 0    $register_in
set_output_delay {*}$register_outside -max 3000 $register_out
set_output_delay {*}$register_outside -min 0    $register_out

# ----------------------------------------------------------------------------
# Every other port (clk)
# ----------------------------------------------------------------------------
# The asynchronous resets keep their bound from the common part.
set core_in  {}
foreach port [all_inputs -no_clocks] {
  if {$port ni [concat $register_in $async_resets]} {
    lappend core_in $port
  }
}
set core_out {}
foreach port [all_outputs] {
  if {$port ni $register_out} {
    lappend core_out $port
  }
}

set_input_delay  {*}$core_outside -max 3000 $core_in
set_input_delay  {*}$core_outside -min 0    $core_in
set_output_delay {*}$core_outside -max 3000 $core_out
set_output_delay {*}$core_outside -min 0    $core_out
