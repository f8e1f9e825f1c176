# Raw resets in scan shift mode

# Drop the hold check on each raw reset
# Both stay asynchronous in shift mode and enter their reset_sync, and the
# tester holds them released while it shifts, so, as in functional mode, the
# first synchronizer stage has no hold check from the port.
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
