# ============================================================================
# sgx_tile_eco.toml : sign-off of the tile after the counter-clear ECO
# ============================================================================
include = "signoff/sgx_tile.limits.toml"
design  = "designs/sgx_tile_eco.json"

# The resynthesized netlist of the changed RTL: equiv proves the patched
# layout against it, and rtl against the changed Verilog.
[files]
synth = "build/eco/sgx_tile/synth.v"
def   = "build/eco/sgx_tile/final.def"
gds   = "build/eco/sgx_tile/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout of Release 1.0
# ----------------------------------------------------------------------------
# The exceptions are the 124 gates of the counters' old cones, which the
# ECO stage swept once the new cones took their registers' data inputs. Its
# report reports/eco/changes.txt lists them with their cells. Fill and decap
# near the new cells were replaced, which placement does not count.
[frozen]
start  = "build/sgx_tile/final.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO on the routed tile of Release 1.0: counter clear"
except = [
  "_34509_", "_34510_", "_34511_", "_34512_", "_34513_", "_34514_", "_34515_", "_34516_",
  "_34517_", "_34518_", "_34519_", "_34520_", "_34521_", "_34522_", "_34523_", "_34524_",
  "_34525_", "_34526_", "_34527_", "_34528_", "_34529_", "_34530_", "_34531_", "_34532_",
  "_35462_", "_44313_", "_44314_", "_44315_", "_44316_", "_44317_", "_44318_", "_44319_",
  "_44320_", "_44321_", "_44322_", "_44323_", "_44324_", "_44325_", "_44326_", "_44327_",
  "_44328_", "_44329_", "_44330_", "_44331_", "_44332_", "_44333_", "_44334_", "_44335_",
  "_44336_", "_44337_", "_44338_", "_44339_", "_44340_", "_44341_", "_44342_", "_44343_",
  "_44344_", "_44345_", "_44346_", "_44347_", "_44348_", "_44349_", "_44350_", "_44351_",
  "_44352_", "_44353_", "_44354_", "_44355_", "_44356_", "_44357_", "_44358_", "_44359_",
  "_44360_", "_44361_", "_44362_", "_44363_", "_44364_", "_44365_", "_44366_", "_44367_",
  "_44368_", "_44369_", "_44370_", "_44371_", "_44372_", "_44373_", "_44374_", "_44375_",
  "_44376_", "_44377_", "_44378_", "_44379_", "_44380_", "_44381_", "_44382_", "_44383_",
  "_44384_", "_44385_", "_44386_", "_44387_", "_44388_", "_44389_", "_44390_", "_44391_",
  "_44392_", "_44393_", "_44394_", "_44395_", "_44396_", "_44397_", "_44398_", "_44399_",
  "_44400_", "_44401_", "_44402_", "_44403_", "_44404_", "_44405_", "_44406_", "_44407_",
  "_44408_", "_44409_", "_44410_", "_44411_"
]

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
files    = ["build/eco/src/rtl/sgx_reset_pipe.sv",
            "build/eco/src/rtl/sgx_stream_in.sv",
            "build/eco/src/rtl/sgx_bcast.sv",
            "build/eco/src/rtl/sgx_act_pipe.sv",
            "build/eco/src/rtl/sgx_regport_front.sv",
            "build/eco/src/rtl/sgx_regport_core.sv",
            "build/eco/src/rtl/sgx_regport.sv",
            "build/eco/src/rtl/sgx_top.sv",
            "build/eco/src/tb/sgx_model_pkg.sv",
            "build/eco/src/tb/sgx_bench_pkg.sv",
            "build/eco/src/tb/sgx_tb.sv"]
inc      = ["build/eco/src/tb/sgx_clear_review.svh"]
plusargs = ["+test=clear_idle", "+test=clear_reset", "+test=clear_window", "+test=clear_procedure",
            "+test=clear_decode", "+test=clear_reset_phases"]

[[extra_bench]]
top      = "sgx_clear_tb"
files    = ["build/eco/src/tb/sgx_model_pkg.sv", "build/eco/src/tb/sgx_clear_tb.sv"]
plusargs = ["+test=clear_traffic", "+test=clear_saturated"]
