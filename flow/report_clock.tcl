# Insertion delay of core_clk, from the core_clk pin to every register,
# latch and macro clock pin, root gates and clock mux included. Test mode is
# held off for the report alone, so that each sink shows its functional
# clock. With two corners loaded, late arrivals are the slow corner's.
if {![info exists clock_report]} {
  set clock_report clock_core_clk
  set clock_report_title "core_clk tree at the slow corner, propagated, placement wires"
}

set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[string tolower [[$iterm getMTerm] getName]] ne "clk"} { continue }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq "" || ![get_property $pin is_register_clock]} { continue }
    set clocks {}
    foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
    if {[lsearch -exact $clocks core_clk] < 0} { continue }
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
    lappend sinks [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $kind $name]
  }
}

# CLOCK PATH OF THE LATEST SINK
# Walked back from the sink through each driver's clock input, so that the
# insertion splits into pin and mux, root gate, trunk and leaves.
set clock_path {}
if {[llength $sinks] > 0} {
  set pin [get_pins [lindex [lsort -real -index 0 $sinks] end 3]]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} { break }
    set driver_name [get_full_name $driver]
    set cell [get_property [get_property $driver instance] ref_name]
    lappend clock_path [list [get_property $driver arrival_max_rise] $cell $driver_name]
    set pin {}
    foreach input [get_pins -quiet -of_objects [get_property $driver instance] -filter "direction == input"] {
      foreach clock [get_property $input clocks] {
        if {[get_name $clock] eq "core_clk"} { set pin $input }
      }
    }
    if {$pin eq ""} { break }
  }
}
unset_case_analysis [get_ports test_mode]

set report [open $build/reports/$clock_report.rpt w]
if {[llength $sinks] == 0} {
  puts $report "no core_clk sinks found"
  close $report
  error "report_clock: no core_clk sinks"
}
# Skew is taken between late arrivals, so that the 5% derates of the two
# sides do not count as tree skew.
set by_late [lsort -real -index 0 $sinks]
set latest [lindex $by_late end 0]
set earliest [lindex $by_late 0 0]
set skew [expr {$latest - $earliest}]

set macro_arrivals {}
set register_count 0
foreach sink $sinks {
  if {[lindex $sink 2] eq "macro"} {
    lappend macro_arrivals [lindex $sink 0]
  } else {
    incr register_count
  }
}

puts $report "$clock_report_title, late arrivals with the 5% derate"
puts $report ""
puts $report [format "%-30s %10d" "register and latch sinks" $register_count]
puts $report [format "%-30s %10d" "macro sinks" [llength $macro_arrivals]]
puts $report [format "%-30s %10.1f ps (limit %d)" "largest insertion" $latest $insertion_limit]
puts $report [format "%-30s %10.1f ps" "smallest insertion" $earliest]
puts $report [format "%-30s %10.1f ps (limit %d)" "skew over all sinks" $skew $skew_limit]
if {[llength $macro_arrivals] > 0} {
  set macro_arrivals [lsort -real $macro_arrivals]
  puts $report [format "%-30s %10.1f to %.1f ps" "macro insertion" [lindex $macro_arrivals 0] [lindex $macro_arrivals end]]
}
puts $report [format "%-30s %10s" insertion [expr {$latest <= $insertion_limit ? "meets" : "misses"}]]
puts $report [format "%-30s %10s" skew [expr {$skew <= $skew_limit ? "meets" : "misses"}]]
puts $report ""
puts $report "latest sinks"
foreach sink [lrange [lreverse $by_late] 0 9] {
  puts $report [format "  %8.1f ps  %-8s %s" [lindex $sink 0] [lindex $sink 2] [lindex $sink 3]]
}
puts $report "clock path of the latest sink, arrival at each driver's output"
foreach step [lreverse $clock_path] {
  puts $report [format "  %8.1f ps  %-24s %s" {*}$step]
}
puts $report "earliest sinks"
foreach sink [lrange $by_late 0 9] {
  puts $report [format "  %8.1f ps  %-8s %s" [lindex $sink 0] [lindex $sink 2] [lindex $sink 3]]
}
close $report
puts "report_clock: insertion [format %.1f $latest] ps, skew [format %.1f $skew] ps over [llength $sinks] sinks"
