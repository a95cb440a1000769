set constraints_dir [file dirname [info script]]

source $constraints_dir/mrc_period.sdc

# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Shift holds every clock mux on scan_clk, forces the root and datapath gates open and
# gives every scan flop its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/mrc_environment.sdc
source /opt/signoff/sdc.tcl

# PORTS
set shift_inputs [get_ports {scan_in[*] hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready dec_ready rx_data[*] rx_frame}]
set scan_reference [at_mean_arrival scan_clk]
set_input_delay {*}$scan_reference -max 2000 $shift_inputs
set_input_delay {*}$scan_reference -min 0 $shift_inputs
set_output_delay {*}$scan_reference -max 2000 [all_outputs]
set_output_delay {*}$scan_reference -min 0 [all_outputs]

source $constraints_dir/mrc_resets.sdc
