# Porphyry-CRE scan shift mode

# scan_clk
# The tester drives one slow clock on both clock ports.
create_clock -name scan_clk -period 10000 [get_ports {core_clk axi_clk}]

# Scan enable
# Hold scan_en high, which selects the scan inputs of every flop and opens
# every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Every port
# The tester's budget is 40% of the 10 ns period each way, which leaves six
# nanoseconds to the first and from the last flop of a chain.
set inputs [all_inputs -no_clocks]
set_input_delay {*}$scan -max [expr {0.40 * 10000}] $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max [expr {0.40 * 10000}] [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
