# Raw resets in scan shift mode

# Bound each raw reset and drop its hold check
# Both stay asynchronous in shift mode and enter their reset_sync, and the
# tester holds them released while it shifts. As in functional mode, each is
# bounded to one period of the clock that samples it and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
