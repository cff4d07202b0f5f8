# ============================================================================
# sgx_tile_func.sdc : functional mode of the tile
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 937 [get_ports clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan multiplexers and clock gate test enables held in functional position
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] sgx_tile_common.sdc]

# ----------------------------------------------------------------------------
# PE edge (north)
# ----------------------------------------------------------------------------
# The top's budgets (420 ps destination, 470 ps return) less 50 ps for the
# top's port buffer in the strip and its wire to the tile pin.
set pe_dst_out [get_ports {pe_dst_valid* pe_dst_value* pe_dst_coord*}]
set pe_dst_in  [get_ports pe_dst_ready*]
set pe_ret_in  [get_ports {pe_ret_valid* pe_ret_psum* pe_ret_coord*}]
set pe_ret_out [get_ports pe_ret_ready*]

set_output_delay {*}$outside -max 470 $pe_dst_out
set_output_delay {*}$outside -min 0   $pe_dst_out
set_input_delay  {*}$outside -max 470 $pe_dst_in
set_input_delay  {*}$outside -min 0   $pe_dst_in
set_input_delay  {*}$outside -max 520 $pe_ret_in
set_input_delay  {*}$outside -min 0   $pe_ret_in
# The top reaches the end tiles' clock pins last (tile 0 some 27 ps after
# tile 3 at FF), and flat timing counts the top's budgets from a reference
# 6.5 ps earlier than the top's own. A return's valid bit, whose short path
# into a merge node's write pointer set the flat hold, may therefore come
# 10 ps before the tile's mean arrival; its long paths keep their setup.
set_input_delay  {*}$outside -min -10 [get_ports pe_ret_valid*]
set_output_delay {*}$outside -max 520 $pe_ret_out
set_output_delay {*}$outside -min 0   $pe_ret_out

# ----------------------------------------------------------------------------
# Broadcast and table bus (south, from the spine centre)
# ----------------------------------------------------------------------------
# Centre register (55 ps) and up to 490 um of repeated wire (about 54 ps per
# 100 um at SS with BUFx8), 5% derate and 65 ps for the top's fan-out.
set spine_in  [get_ports {bcast_valid* bcast_value* bcast_coord* tbl_we tbl_addr* tbl_wdata*}]
set_input_delay  {*}$outside -max 400 $spine_in
set_input_delay  {*}$outside -min 0   $spine_in

# The same wire back to the centre, then the credit counters or the read
# data multiplexer and their setup.
set spine_out [get_ports {bcast_retire tbl_rdata*}]
set_output_delay {*}$outside -max 500 $spine_out
set_output_delay {*}$outside -min 0   $spine_out

# ----------------------------------------------------------------------------
# Result stream (south centre, to the top's leaf merge node)
# ----------------------------------------------------------------------------
# The leaf node sits under the tile pair, about 130 um away. Its ready is a
# register; its input side loads a result buffer.
set_output_delay {*}$outside -max 600 [get_ports {res_valid res_psum* res_coord*}]
set_output_delay {*}$outside -min 0   [get_ports {res_valid res_psum* res_coord*}]
set_input_delay  {*}$outside -max 250 [get_ports res_ready]
set_input_delay  {*}$outside -min 0   [get_ports res_ready]

# ----------------------------------------------------------------------------
# Reset and scan (south)
# ----------------------------------------------------------------------------
# rst_n comes from the top's register beside the tile.
set_input_delay  {*}$outside -max 200 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

set_input_delay  {*}$outside -max 400 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
