# CORE CLOCK
# The period is mrc_core_period, in ps (see mrc_period.sdc).
create_clock -name core_clk -period $mrc_core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# RECEIVE CLOCK
create_clock -name rx_clk -period 1600 [get_ports rx_clk]
set_clock_uncertainty -setup 40 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks rx_clk]

# AHB CLOCK
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]
