# Setup at one corner of a routed database with a mode's constraints and
# extracted parasitics: WNS, TNS, the failing endpoints by first-level
# instance and by slack band, and the worst path into each instance.
source [file join [file dirname [info script]] lib.tcl]

set database $::env(SURVEY_DB)
set spef     $::env(SURVEY_SPEF)
set out      $::env(SURVEY_OUT)
foreach file [list $database $spef $flow_sdc] {
  if {![file exists $file] || [file size $file] == 0} {
    error "survey: $file is missing or empty"
  }
}

# DESIGN
read_db $database
set ::clock_tree_built 1
read_timing
set_propagated_clock [get_clocks -filter {is_virtual == false}]
with_output_to_variable before_spef report_parasitic_annotation
read_spef $spef
with_output_to_variable after_spef report_parasitic_annotation
if {![regexp {Found (\d+) unannotated drivers} $before_spef -> drivers] ||
    ![regexp {Found (\d+) unannotated drivers} $after_spef -> unannotated]} {
  error "survey: no count of unannotated drivers around read_spef"
}

# ENDPOINTS
# Every failing setup endpoint, one line each, parsed from the end report.
with_output_to_variable ends {report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end}
set failing {}
foreach line [split $ends \n] {
  if {[regexp {^(\S+)(?: \([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line -> endpoint required actual slack]} {
    lappend failing [list $endpoint $slack]
  } elseif {[regexp {VIOLATED} $line]} {
    error "survey: unparsed line '$line'"
  }
}

proc owner {endpoint} {
  set name [string map {\\ {}} $endpoint]
  if {[string first / $name] < 0} { return "ports" }
  set first [lindex [split [lindex [split $name /] 0] .] 0]
  if {[string first . $name] < 0 || [string first . $name] > [string first / $name]} { return "top" }
  return [regsub {\[[0-9]+\]$} $first {}]
}

set by_owner [dict create]
set worst_owner [dict create]
set bands [dict create {below -50} 0 {-50 to -25} 0 {-25 to 0} 0]
set tns 0.0
foreach item $failing {
  lassign $item endpoint slack
  set unit [owner $endpoint]
  dict incr by_owner $unit
  if {![dict exists $worst_owner $unit] || $slack < [lindex [dict get $worst_owner $unit] 1]} {
    dict set worst_owner $unit [list $endpoint $slack]
  }
  set tns [expr {$tns + $slack}]
  if {$slack < -50} {
    dict incr bands {below -50}
  } elseif {$slack < -25} {
    dict incr bands {-50 to -25}
  } else {
    dict incr bands {-25 to 0}
  }
}

# REPORT
set channel [open $out w]
puts $channel "database  $database"
puts $channel "spef      $spef ([expr {$drivers - $unannotated}] of $drivers drivers annotated)"
puts $channel "sdc       $flow_sdc, core_clk [get_property [get_clocks core_clk] period] ps"
puts $channel "corner    [lindex $corners 0]"
puts $channel [format "wns       %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $channel [format "tns       %.1f ps" $tns]
puts $channel "failing   [llength $failing] endpoints"
puts $channel ""
puts $channel [format "%-22s %9s %12s  %s" instance endpoints worst_ps "worst endpoint"]
foreach unit [lsort [dict keys $by_owner]] {
  lassign [dict get $worst_owner $unit] endpoint slack
  puts $channel [format "%-22s %9d %12.1f  %s" $unit [dict get $by_owner $unit] $slack $endpoint]
}
puts $channel ""
puts $channel [format "%-22s %9s" "slack band (ps)" endpoints]
dict for {band count} $bands {
  puts $channel [format "%-22s %9d" $band $count]
}
puts $channel ""
foreach unit [lsort [dict keys $worst_owner]] {
  lassign [dict get $worst_owner $unit] endpoint slack
  puts $channel "WORST PATH INTO $unit"
  set pin [get_pins -quiet $endpoint]
  if {[llength $pin] == 0} { set pin [get_ports $endpoint] }
  with_output_to_variable path {report_checks -path_delay max -to $pin -format full -fields {fanout cap slew}}
  if {![regexp {slack \(VIOLATED\)} $path]} {
    error "survey: no failing path reported into $endpoint"
  }
  puts $channel $path
}
close $channel
puts "survey: [llength $failing] failing endpoints, wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, written to $out"
