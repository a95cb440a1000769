# ASYNCHRONOUS RESETS
# core_rst_n and rx_rst_n are asynchronous at the pins. They reach the reset synchronizers, and in
# test mode the domain through the synchronizers' bypass, so their wires get a bound of one core
# period (mrc_core_period) in place of a port budget, and no hold check.
set_max_delay $mrc_core_period -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]
