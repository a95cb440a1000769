# RECEIVE LANES
# Data minus clock at the rx capture flops. The lanes' input delays are set
# to zero first, so that a bit launched by an edge reaches the flop's D pin
# after its own lane delay, and the clock pin sees the same edge after the
# clock path's delay. Both count from the pins. Test mode is held off, so
# that the clock pins see rx_clk alone. The caller reads the SDC again
# afterwards.
proc lane_offsets {analysis scene} {
  set_case_analysis 0 [get_ports test_mode]
  set lanes [get_ports {rx_data[*] rx_frame}]
  set_input_delay 0 -clock rx_clk $lanes
  set_input_delay 0 -clock rx_clk -clock_fall -add_delay $lanes
  set clock [get_clocks rx_clk]

  set offsets {}
  foreach flop [get_cells {u_capture.u_rx_ddr.rise_capture* u_capture.u_rx_ddr.fall_capture*}] {
    set edge [expr {[string match SDFL* [get_property $flop ref_name]] ? "fall" : "rise"}]
    set data_pin [get_pins -of_objects $flop -filter "lib_pin_name==D"]
    set clock_pin [get_pins -of_objects $flop -filter "lib_pin_name==CLK"]
    set clock_arrival [get_property $clock_pin arrival_${analysis}_$edge]
    foreach transition {rise fall} {
      set paths [find_timing_paths -${edge}_from $clock -${transition}_to $data_pin \
        -path_delay $analysis -scenes $scene -group_path_count 1]
      if {[llength $paths] != 1} {
        error "lanes: no $analysis path launched on the $edge edge to [get_full_name $data_pin]"
      }
      set path [lindex $paths 0]
      set port [get_full_name [get_property $path startpoint]]
      set data_arrival [get_property [lindex [get_property $path points] end] arrival]
      lappend offsets [list $port $edge $transition [get_full_name $flop] \
        $data_arrival $clock_arrival [expr {$data_arrival - $clock_arrival}]]
    }
  }
  unset_case_analysis [get_ports test_mode]
  if {[llength $offsets] != 52} {
    error "lanes: [llength $offsets] lane offsets found, 52 expected (13 lanes, two flops, two transitions)"
  }
  return $offsets
}
