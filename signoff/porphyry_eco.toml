# Porphyry-CRE freeze ECO sign-off configuration

include = ["$main/signoff/porphyry.limits.toml", "$main/signoff/porphyry_feed.toml"]
name = "porphyry_eco"
design = "design.json"
patience = 4

[vars]
# Run from inside the patched copy that eco/apply.sh makes, with the main
# checkout as main, and make's BUILD and ECO_BUILD as absolute paths
# (make eco-signoff does this).
main = "give-the-main-checkout-with-D-main"
build = "$main/build/porphyry"
eco_build = "$main/build/porphyry-eco"
power_from = "full_load_from_ns"
power_to = "full_load_to_ns"

# synth is the ECO synthesis with the base's register names
[files]
synth = "$eco_build/results/asap7/porphyry/base/1_2_yosys.v"
odb = "$eco_build/results/asap7/porphyry/base/6_final.odb"
gds = "$eco_build/results/asap7/porphyry/base/6_final.gds"

# power and drop at the slow corner and at full load, over the workload's
# longest stretch in which every lane accepts a bin in every cycle, fed at
# the chip's bumps as in the base
[power]
corner = "SS"
from_ns = "$power_from"
to_ns = "$power_to"

# the routed base, of which only the ECO's cells and nets may change
[frozen]
start = "$build/results/asap7/porphyry/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9"]
except = ["g_lane*.u_lane.data_frozen*", "g_lane*.u_lane.update_frozen*",
          "u_axi_regs.u_core.freeze_group*", "u_axi_regs.u_core.freeze_enable*"]
reason = "the ECO's new flops join the clock leaf of a nearby flop, as sinks only"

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

# macros, with the patched copy's behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# scan, stitched after placement, with the ECO's flops spliced in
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

# ECO size
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400
