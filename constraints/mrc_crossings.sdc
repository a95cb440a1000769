# RECEIVE TO CORE
# The FIFO's Gray write pointer, the flush acknowledge and the rx reset cross through synchronizers,
# and the FIFO words are read only under the synchronized pointer. The bound of one core period
# (mrc_core_period) keeps the pointer bits within one core cycle of each other. Every crossing
# direction takes the same bound.
set_max_delay $mrc_core_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# CORE TO RECEIVE
# The Gray read pointer, the arm and flush requests, the gate request and the core reset reach the
# rx side only through synchronizers.
set_max_delay $mrc_core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# AHB TO CORE
# The command request, the reset acknowledge and the AHB reset cross through synchronizers, the reset
# from its hclk flop and never from the pin. The core copies the configuration only when it accepts a
# request, and the AHB side refuses configuration writes from the command write until done.
set_max_delay $mrc_core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# CORE TO AHB
# Done and core-ready cross through synchronizers. Results and coefficients are copied under the
# synchronized done while the core holds them still.
set_max_delay $mrc_core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
