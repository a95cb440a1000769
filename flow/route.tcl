set with_hold_corner 1
set clock_tree_built 1
source [file join [file dirname [info script]] lib.tcl]

load_design cts
lassign [split $signal_layers -] bottom_layer top_layer

# The global router writes the congestion report only where an edge
# overflows, and carries on. The stage stops on that report, before the
# detailed router is started on a route that cannot close.
proc stop_on_overflow {report} {
  if {[file exists $report] && [file size $report] > 0} {
    set channel [open $report]
    set edges [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    error "route: global route overflows on $edges gcell edges, see $report"
  }
}

# PIN WINDOWS
# A grade that drops into another release's slot keeps that release's pin
# windows free of other nets, since a parent built for it may land a via
# stack on any pin that its abstract opens. Each open window above a pin's
# own layer gets a routing obstruction until the routing is done, and the
# pin's own wire comes in on the pin's layer.
if {[info exists pin_window_reference]} {
  set reference [reference_obstructions $pin_window_reference]
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set layer [[$pin_box getTechLayer] getName]
        set box [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
        set upper_layers [lrange [dict keys $reference] [lsearch [dict keys $reference] $layer] end]
        foreach upper [lrange $upper_layers 1 end] {
          set window [pin_window $box $layer $upper]
          if {![clear_of $window $upper $reference]} { break }
          odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $upper] {*}$window
          incr kept
        }
      }
    }
  }
  puts "route: $kept pin windows above the pins kept free as in $pin_window_reference"
}

# GLOBAL ROUTE
set congestion_report $build/reports/route_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -verbose
stop_on_overflow $congestion_report

# REPAIR ON GLOBAL ROUTES
# The routes' wire estimates take up to 30 ps of hold from the macro buses
# at FF. A delay cell that hold repair puts on a bus branch to two macros is
# too weak for the wire and misses the slew limit, so electrical and hold
# repair take turns until the limits are met.
global_route -start_incremental
estimate_parasitics -global_routing

# Hold into the macros came out about 12 ps worse after extraction than on
# the global routes, so their clock pins get a larger hold uncertainty for
# this repair. Only the macro buses pay for it.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins [$inst getName]/clk
  }
}
set_clock_uncertainty -hold $macro_hold_uncertainty [get_pins $macro_clock_pins]

for {set round 1} {$round <= 5} {incr round} {
  repair_design
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -hold_missed_only
  set_dont_use [get_lib_cells $hold_cells]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "route: repair round $round, $electrical slew and capacitance violations"
  if {$electrical == 0} { break }
}
join_regions
detailed_placement
check_placement
global_route -end_incremental
stop_on_overflow $congestion_report

estimate_parasitics -global_routing
report_corner_slacks $build/reports/route_global_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/route_global_electrical.rpt
report_wire_length -summary -global_route > $build/reports/route_global_wires.rpt
report_flavours $build/reports/route_flavours.rpt
report_units $build/reports/route_units.rpt

# ANTENNAS
# The kit has no diode cell, so violations are mended with bridges alone.
set antenna_count [check_antennas -report_file $build/reports/route_antenna.rpt]
if {$antenna_count > 0} {
  repair_antennas -jumper_only
}

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
drt::check_drc -output_file $build/reports/route_check_drc.rpt

# REPORTS
set violations 0
set category [[ord::get_db_block] findMarkerCategory DRC]
if {$category ne "NULL"} {
  set violations [$category getMarkerCount]
}
puts "route: $violations router violations"
report_wire_length -summary -detailed_route > $build/reports/route_wires.rpt

connect_supplies
save_design route
