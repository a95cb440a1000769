set constraints_dir [file dirname [info script]]

source $constraints_dir/mrc_period.sdc

source $constraints_dir/mrc_clocks.sdc

# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

source $constraints_dir/mrc_environment.sdc
source $constraints_dir/mrc_interfaces.sdc
source $constraints_dir/mrc_resets.sdc
source $constraints_dir/mrc_crossings.sdc

# SCAN PORTS
set scan_inputs [get_ports {scan_in[*] scan_en}]
set scan_reference [at_mean_arrival scan_clk]
set_input_delay {*}$scan_reference -max 2000 $scan_inputs
set_input_delay {*}$scan_reference -min 0 $scan_inputs
set_output_delay {*}$scan_reference -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_reference -min 0 [get_ports {scan_out[*]}]

# SHIFT PORT BUDGETS
# Shift mode times the other ports against scan_clk as well, and its budgets
# reach the host registers about 20 ps earlier than hclk's do. They are added
# here beside the functional budgets so that hold repair sees both.
set shift_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready dec_ready rx_data[*] rx_frame}]
set shift_outputs [get_ports {hrdata[*] hreadyout hresp irq dec_valid dec_sample[*] dec_decision[*] dec_first dec_last}]
set_input_delay {*}$scan_reference -max 2000 -add_delay $shift_inputs
set_input_delay {*}$scan_reference -min 0 -add_delay $shift_inputs
set_output_delay {*}$scan_reference -max 2000 -add_delay $shift_outputs
set_output_delay {*}$scan_reference -min 0 -add_delay $shift_outputs

# test_mode is static for a whole test. It gets a scan_clk delay only so that the gates' test
# enables are constrained, with no reference pin because it selects the clock, and its hold
# checks are cut, since the gating checks inferred at the clock muxes would ask for half a cycle.
set_input_delay -clock scan_clk -max 2000 [get_ports test_mode]
set_input_delay -clock scan_clk -min 0 [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# SHIFT BESIDE FUNCTION
# The flow leaves test_mode and scan_en free, so that shift paths behind the root gates get hold
# repair, and scan_clk then reaches every register beside its own clock. Each clock mux passes
# either scan_clk or the functional clock, never both at once, so no path runs between them.
set_false_path -from [get_clocks scan_clk] -to [get_clocks {core_clk rx_clk hclk}]
set_false_path -from [get_clocks {core_clk rx_clk hclk}] -to [get_clocks scan_clk]
