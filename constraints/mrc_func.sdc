set constraints_dir [file dirname [info script]]

source $constraints_dir/mrc_period.sdc

source $constraints_dir/mrc_clocks.sdc

# MODE
# Functional mode holds every clock mux on its system clock, leaves the root gates to their
# enables and gives every scan flop its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/mrc_environment.sdc
source $constraints_dir/mrc_interfaces.sdc
source $constraints_dir/mrc_resets.sdc
source $constraints_dir/mrc_crossings.sdc

# SCAN PORTS
# Once the flow has built the chains, their ends are timed against a virtual tester clock
# and cut here, so that function neither times them nor takes them for crossings.
if {[llength [get_pins -quiet -hierarchical */SI]]} {
  create_clock -name scan_tester_clk -period 10000
  set_input_delay -clock scan_tester_clk 0 [get_ports {scan_in[*]}]
  set_output_delay -clock scan_tester_clk 0 [get_ports {scan_out[*]}]

  # The chain ends carry data only in shift, where they are timed against scan_clk.
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
}
