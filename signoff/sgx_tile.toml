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

# ----------------------------------------------------------------------------
# Bench runs of the counter clear
# ----------------------------------------------------------------------------
# The design's bench is held to twelve runs and may not reach inside the
# design, so the runs of the clear stand in benches of their own. Those of
# the register port use the top's bench. The edge-exact runs use a bench of
# the tile alone, which holds tbl_addr on one counter and so sees it on
# tbl_rdata after every edge.
[[extra_bench]]
top      = "sgx_tb"
files    = ["rtl/sgx_reset_pipe.sv",
            "rtl/sgx_stream_in.sv",
            "rtl/sgx_bcast.sv",
            "rtl/sgx_act_pipe.sv",
            "rtl/sgx_regport_front.sv",
            "rtl/sgx_regport_core.sv",
            "rtl/sgx_regport.sv",
            "rtl/sgx_top.sv",
            "tb/sgx_model_pkg.sv",
            "tb/sgx_bench_pkg.sv",
            "tb/sgx_tb.sv"]
inc      = ["tb/sgx_clear_review.svh"]
plusargs = ["+test=clear_idle", "+test=clear_reset", "+test=clear_window", "+test=clear_procedure",
            "+test=clear_decode", "+test=clear_reset_phases"]

[[extra_bench]]
top      = "sgx_clear_tb"
files    = ["tb/sgx_model_pkg.sv", "tb/sgx_clear_tb.sv"]
plusargs = ["+test=clear_traffic", "+test=clear_saturated"]
