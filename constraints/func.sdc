# Porphyry-CRE functional mode

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]

# axi_clk
# The chip divides core_clk by 2 outside the block and brings it in on its
# own port with rising edges aligned, so the two are timed as synchronous.
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]

# Scan enable
# Hold scan_en low for functional timing. The flow sets SCAN_EN_FREE to
# leave it free, so that the shift paths get hold repair at 1 GHz.
if {![info exists ::env(SCAN_EN_FREE)]} { set_case_analysis 0 [get_ports scan_en] }

source constraints/common.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# Bin ports, west edge
set bin_inputs [get_ports {bin_valid* bin_data*}]
set_input_delay {*}$core -max 400 $bin_inputs
set_input_delay {*}$core -min 0 $bin_inputs
set_output_delay {*}$core -max 400 [get_ports bin_ready*]
set_output_delay {*}$core -min 0 [get_ports bin_ready*]

# Result and commit ports, east edge
set east_inputs [get_ports {res_ready cmt_valid cmt_data*}]
set east_outputs [get_ports {res_valid res_data* cmt_ready}]
set_input_delay {*}$core -max 450 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 500 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# AXI4-Lite, north edge
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
  s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp*
  s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi -max 900 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 900 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Scan ports
# They carry no function in this mode. Half a core period keeps the chain
# ends and the enable tree constrained while the flow leaves scan_en free.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max 500 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Raw resets
# Each raw reset is asynchronous and enters a reset_sync, so it is bounded
# to one period of its own clock and has no hold check. The zero input delay
# makes the first synchronizer stage a constrained endpoint.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
