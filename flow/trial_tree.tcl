# A clock tree built on the placement, and a global route over it, to judge
# the floorplan before any detailed route: insertion and skew at SS against
# their limits, overflow, M6 use over the macro columns, and setup at SS on
# the global routes.
set trial_tree 1
source [file join [file dirname [info script]] cts.tcl]

# CLOCK TREE
set clock_report trial_tree_clock
set clock_report_title "core_clk trial tree at SS, propagated, placement wires"
source [file join [file dirname [info script]] report_clock.tcl]
report_clock_skew > $build/reports/trial_tree_skew.rpt

# GLOBAL ROUTE
# Overflow is reported, not stopped on, since this stage judges the
# floorplan.
set congestion_report $build/reports/trial_tree_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
set overflow_edges 0
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  set overflow_edges [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}

# M6 OVER THE COLUMNS
# Nets whose M6 guides cross a macro column from one side to the other
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set span [list [$box xMin] [$box xMax]]
  if {[lsearch -exact $column_spans $span] < 0} { lappend column_spans $span }
}
set column_spans [lsort -integer -index 0 $column_spans]
set crossings [dict create]
foreach span $column_spans { dict set crossings $span 0 }
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set crossed {}
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ne "M6"} { continue }
    set box [$guide getBox]
    foreach span $column_spans {
      lassign $span low high
      if {[$box xMin] <= $low && [$box xMax] >= $high && [lsearch -exact $crossed $span] < 0} {
        lappend crossed $span
        dict incr crossings $span
      }
    }
  }
}
# Free M6 tracks: those whose wire, with the layer's spacing, clears every
# supply strap on M6
set m6 [[ord::get_db_tech] findLayer M6]
set reach [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $m6 && [$wire getDX] > [$wire getDY]} {
        lappend straps [list [expr {[$wire yMin] - $reach}] [expr {[$wire yMax] + $reach}]]
      }
    }
  }
}
lassign [[$block findTrackGrid $m6] getGridPatternY 0] origin count step
set free 0
set core [$block getCoreArea]
for {set track 0} {$track < $count} {incr track} {
  set y [expr {$origin + $track * $step}]
  if {$y < [$core yMin] || $y > [$core yMax]} { continue }
  set clear 1
  foreach strap $straps {
    if {$y > [lindex $strap 0] && $y < [lindex $strap 1]} { set clear 0; break }
  }
  incr free $clear
}

set report [open $build/reports/trial_tree_route.rpt w]
puts $report "global route on the trial tree"
puts $report [format "%-34s %8d" "gcell edges over capacity" $overflow_edges]
puts $report [format "%-34s %8d" "free M6 tracks over the core height" $free]
puts $report "nets crossing each macro column on M6"
foreach span $column_spans {
  lassign $span low high
  set count [dict get $crossings $span]
  puts $report [format "  column %7.3f to %7.3f um %6d nets, %5.1f%% of the free tracks" \
    [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] $count [expr {100.0 * $count / $free}]]
}
close $report
puts "trial_tree: $overflow_edges overflow edges, M6 over the columns in $build/reports/trial_tree_route.rpt"

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 > $build/reports/trial_tree_setup.rpt
report_worst_slack -max > $build/reports/trial_tree_wns.rpt
report_tns >> $build/reports/trial_tree_wns.rpt
report_corner_slacks $build/reports/trial_tree_slack.rpt

save_design trial_tree
