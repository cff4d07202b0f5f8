# ============================================================================
# sgx_top_func.sdc : functional mode of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period 937  [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan multiplexers and clock gate test enables held in functional position
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] sgx_top_common.sdc]

# ----------------------------------------------------------------------------
# Stream and gather (south centre, clk)
# ----------------------------------------------------------------------------
set stream_in  [get_ports {stream_valid* stream_value* stream_coord* gather_ready}]
set stream_out [get_ports {stream_ready gather_valid* gather_psum* gather_coord*}]

set_input_delay  {*}$core_outside -max 375 $stream_in
set_input_delay  {*}$core_outside -min 0   $stream_in
set_output_delay {*}$core_outside -max 375 $stream_out
set_output_delay {*}$core_outside -min 0   $stream_out

# ----------------------------------------------------------------------------
# PE destinations and returns (north, clk)
# ----------------------------------------------------------------------------
set pe_dst_in  [get_ports pe_dst_ready*]
set pe_dst_out [get_ports {pe_dst_valid* pe_dst_value* pe_dst_coord*}]
set pe_ret_in  [get_ports {pe_ret_valid* pe_ret_psum* pe_ret_coord*}]
set pe_ret_out [get_ports pe_ret_ready*]

set_input_delay  {*}$core_outside -max 420 $pe_dst_in
set_input_delay  {*}$core_outside -min 0   $pe_dst_in
set_output_delay {*}$core_outside -max 420 $pe_dst_out
set_output_delay {*}$core_outside -min 0   $pe_dst_out
set_input_delay  {*}$core_outside -max 470 $pe_ret_in
set_input_delay  {*}$core_outside -min 0   $pe_ret_in
set_output_delay {*}$core_outside -max 470 $pe_ret_out
set_output_delay {*}$core_outside -min 0   $pe_ret_out

# ----------------------------------------------------------------------------
# Activation bus (west in, east out, clk)
# ----------------------------------------------------------------------------
set act_in  [get_ports {act_in_valid act_in_data*}]
set act_out [get_ports {act_out_valid act_out_data*}]

set_input_delay  {*}$core_outside -max 515 $act_in
set_input_delay  {*}$core_outside -min 0   $act_in
set_output_delay {*}$core_outside -max 515 $act_out
set_output_delay {*}$core_outside -min 0   $act_out

# ----------------------------------------------------------------------------
# Register port (south, reg_clk)
# ----------------------------------------------------------------------------
set reg_in  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_out [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$register_outside -max 2000 $reg_in
set_input_delay  {*}$register_outside -min 0    $reg_in
set_output_delay {*}$register_outside -max 2000 $reg_out
set_output_delay {*}$register_outside -min 0    $reg_out

# ----------------------------------------------------------------------------
# Scan (south)
# ----------------------------------------------------------------------------
# Sign-off holds scan_en by case analysis. The layout flow lets it go, and
# a delay of zero then leaves its tree the whole core period to cross the
# die; shift mode asks far less of it.
set_input_delay  {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0 [get_ports scan_en]

# Scan data have a budget in shift mode only and carry nothing outside it,
# so here they keep a bound of one core period in place of a port delay.
set_max_delay 937 -from [get_ports scan_in*]
set_max_delay 937 -to   [get_ports scan_out*]
