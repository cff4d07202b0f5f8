# ============================================================================
# sgx_tile.toml : sign-off configuration of the tile partition
# ============================================================================
include = "signoff/sgx_tile.limits.toml"
design  = "designs/sgx_tile.json"

[files]
synth = "build/sgx_tile/synth.v"
def   = "build/sgx_tile/final.def"
gds   = "build/sgx_tile/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sgx_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sgx_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the tile, derived from the top's
# ----------------------------------------------------------------------------
# PE edge: the top's 420 ps and 470 ps plus 50 ps for its port buffer and wire
[[timing.port]]
name      = ["pe_dst_valid*", "pe_dst_value*", "pe_dst_coord*", "pe_dst_ready*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["pe_ret_valid*", "pe_ret_psum*", "pe_ret_coord*", "pe_ret_ready*"]
modes     = ["func"]
input_ns  = [0.0, 0.520]
output_ns = [0.0, 0.520]

# South edge: the spine's centre registers and their repeated wire
[[timing.port]]
name      = ["bcast_*", "tbl_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.200]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Power virus
# ----------------------------------------------------------------------------
# Power and drop are measured over the workload's steady window, which the
# testbench prints; the whole run would also average in reset and the table
# load.
[power]
from_ns = "window_start_ns"
to_ns   = "window_end_ns"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"
