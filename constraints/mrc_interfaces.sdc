source /opt/signoff/sdc.tcl

# AHB
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set ahb_reference [at_mean_arrival hclk]
set_input_delay {*}$ahb_reference -max 1800 $ahb_inputs
set_input_delay {*}$ahb_reference -min 0 $ahb_inputs
set_output_delay {*}$ahb_reference -max 2000 $ahb_outputs
set_output_delay {*}$ahb_reference -min 0 $ahb_outputs

# DECODER LINK
set decoder_inputs [get_ports dec_ready]
set decoder_outputs [get_ports {dec_valid dec_sample[*] dec_decision[*] dec_first dec_last}]
set decoder_reference [at_mean_arrival core_clk]
set_input_delay {*}$decoder_reference -max 400 $decoder_inputs
set_input_delay {*}$decoder_reference -min 0 $decoder_inputs
set_output_delay {*}$decoder_reference -max 450 $decoder_outputs
set_output_delay {*}$decoder_reference -min 0 $decoder_outputs

# RECEIVE LANES
# Each lane is valid 250 ps either side of both clock edges at the pins, so the lanes are timed
# against the clock at its pin, one delay for each edge.
set lanes [get_ports {rx_data[*] rx_frame}]
set_input_delay -clock rx_clk -max 550 $lanes
set_input_delay -clock rx_clk -min 250 $lanes
set_input_delay -clock rx_clk -clock_fall -add_delay -max 550 $lanes
set_input_delay -clock rx_clk -clock_fall -add_delay -min 250 $lanes
