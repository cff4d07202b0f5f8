# Salvia-SGX top: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000                      # twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 1.6                  # top share of 2.4% at the virus power (3% at 1.25 times it)

[routing]
top_layer = "M7"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["stream_*", "gather_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["pe_dst_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["pe_ret_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["act_*"]
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_lane_busy_min_pct"
min = 95.0

[[goal]]
figure = "bench_port_busy_min_pct"
min = 95.0

[[goal]]
figure = "bench_dst_latency_max_cycles"
max = 10

[[goal]]
figure = "bench_gather_per_cycle"
min = 1.9

[[goal]]
figure = "die_area_um2"
max = 146400                       # frozen outline: eight tiles, channels under 10 um, spine and port strip, 1,075 x 136 um
