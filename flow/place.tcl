source [file join [file dirname [info script]] lib.tcl]

load_design global_place
estimate_parasitics -placement

# PORT BUFFERS
if {$port_buffer_cell ne ""} {
  buffer_ports -buffer_cell $port_buffer_cell
} else {
  buffer_ports
}

# CAPTURE FLOPS
# The placer may pull a lane's falling-edge capture flop far from its
# rising-edge twin, and the lane wire then differs between the two. Each
# falling-edge flop is put beside its twin.
set block [ord::get_db_block]
set paired 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_capture\.u_rx_ddr\.fall_capture(\[[0-9]+\])} $name -> index]} { continue }
  foreach twin [$block getInsts] {
    if {[string first "u_capture.u_rx_ddr.rise_capture$index" [string map {\\ {}} [$twin getName]]] == 0} {
      lassign [$twin getLocation] x y
      $inst setLocation [expr {$x + [[$twin getMaster] getWidth]}] $y
      incr paired
    }
  }
}
if {$paired != 13} {
  error "place: $paired capture flops paired, 13 expected"
}

# ELECTRICAL REPAIR
repair_design
join_regions
detailed_placement

# SETUP REPAIR
# SLVT is limited to a share of the cells, so only this repair may use it,
# and only on failing paths: a full repair resized every cell and left 44% of
# them SLVT.
estimate_parasitics -placement
unset_dont_use [get_lib_cells $repair_only]
repair_timing -setup -setup_margin $setup_margin -few_cells
set_dont_use [get_lib_cells $repair_only]
join_regions
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/place_setup.rpt
report_checks -path_delay max -path_group core_clk -group_path_count 20 -format end > $build/reports/place_core_clk_ends.rpt
report_worst_slack -max > $build/reports/place_wns.rpt
report_tns >> $build/reports/place_wns.rpt
report_design_area > $build/reports/place_area.rpt
report_cell_usage > $build/reports/place_cells.rpt
report_flavours $build/reports/place_flavours.rpt
report_units $build/reports/place_units.rpt

connect_supplies
save_design place
