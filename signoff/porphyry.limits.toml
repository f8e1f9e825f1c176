# Porphyry-CRE: the specification's limits for the flat block porphyry

kind = "block"
kit = "asap7"

# a ceiling: twice the planned 50,000 instances
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks, by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# bin ports, west edge
[[timing.port]]
name = ["bin_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# result and commit ports, east edge
[[timing.port]]
name = ["res_*", "cmt_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

# AXI4-Lite, north edge, on axi_clk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# throughput: one bin per lane per cycle
[[goal]]
figure = "bench_lane_bins_per_cycle"
min = 1.0

# outline, fixed at RTL freeze: 56% utilization at 1.4:1
# (core 182.358 x 130.410 um, die 184.518 x 132.570 um)
[[goal]]
figure = "die_area_um2"
max = 24461.6
