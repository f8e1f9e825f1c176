# Porphyry-CRE sign-off configuration

include = ["signoff/porphyry.limits.toml", "signoff/porphyry_feed.toml"]
design = "design.json"
patience = 4

[vars]
# the flow's build folder (make's BUILD)
build = "build/porphyry"
# power and drop at the slow corner; make signoff adds a typical run
power_corner = "SS"
# power and drop at full load, over the workload's longest stretch in which
# every lane accepts a bin in every cycle; make signoff adds the whole run
power_from = "full_load_from_ns"
power_to = "full_load_to_ns"

[files]
synth = "$build/results/asap7/porphyry/base/1_2_yosys.v"
odb = "$build/results/asap7/porphyry/base/6_final.odb"
gds = "$build/results/asap7/porphyry/base/6_final.gds"

# power and drop at full load on the workload, fed at the chip's bumps
# (signoff/porphyry_feed.toml, from scripts/feed_points.py)
[power]
corner = "$power_corner"
from_ns = "$power_from"
to_ns = "$power_to"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/shift_resets.sdc"]

# scan ports in functional mode, half a core period each way
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# shift-mode port budgets, 40% of the scan_clk period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# macros, with the project's own behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# scan, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains are stitched by the flow after placement"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "raw resets from outside, sampled by each domain's reset synchronizer"

# unread inputs
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is 32 bits wide and address bits 1:0 are ignored, as the interface specifies"
