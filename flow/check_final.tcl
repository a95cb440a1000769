source [file join [file dirname [info script]] lib.tcl]

# One corner a session, on the routed database with extracted wires, in
# mode func. Insertion is judged at SS, skew and the lanes at SS and FF.
set corner [lindex $corners 0]
read_db $build/final.odb
set ::clock_tree_built 1
read_timing
extract_for_timing
set failures 0

proc verdict {rule faults text} {
  global failures corner
  if {[llength $faults] > 0} {
    incr failures
    puts "final $rule at $corner: FAIL: [join [lrange $faults 0 9] {; }]"
  } else {
    puts "final $rule at $corner: pass: $text"
  }
}

# CORE CLOCK
set clock_report clock_core_clk_$corner
set clock_report_title "core_clk tree at $corner, propagated, extracted wires"
source [file join [file dirname [info script]] report_clock.tcl]
if {$corner eq "ss"} {
  set faults {}
  if {$latest > $insertion_limit} {
    lappend faults [format "insertion %.1f ps over %d ps" $latest $insertion_limit]
  }
  verdict clock_insertion $faults [format "insertion %.1f ps, limit %d ps" $latest $insertion_limit]
}
set faults {}
if {$skew > $skew_limit} {
  lappend faults [format "skew %.1f ps over %d ps" $skew $skew_limit]
}
verdict clock_skew $faults [format "skew %.1f ps over %d sinks, limit %d ps" $skew [llength $sinks] $skew_limit]

# RECEIVE LANES
# Each flop, edge and data transition is judged in late and in early
# arrivals, and the spread is taken across the 13 lanes in each of those.
source [file join [file dirname [info script]] lanes.tcl]
set report [open $build/reports/lanes_$corner.rpt w]
puts $report "rx lanes at $corner, extracted wires, data minus clock at the capture flops (ps)"
puts $report [format "%-12s %-5s %-5s %-5s %8s %8s %8s" port analysis edge data data clock offset]
set faults {}
set spreads {}
set worst 0.0
set lane_figures [dict create]
foreach analysis {max min} {
  set groups [dict create]
  foreach entry [lane_offsets $analysis [[lindex [sta::scenes] 0] name]] {
    lassign $entry port edge transition flop data clock offset
    puts $report [format "%-12s %-5s %-5s %-5s %8.1f %8.1f %8.1f" $port $analysis $edge $transition $data $clock $offset]
    if {abs($offset) > $lane_offset_limit} {
      lappend faults [format "%s %s %s %s offset %.1f ps" $port $analysis $edge $transition $offset]
    }
    set worst [expr {max($worst, abs($offset))}]
    dict lappend groups "$analysis $edge $transition" $offset
    dict lappend lane_figures $port $edge $offset
  }
  dict for {group offsets} $groups {
    set spread [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]
    lappend spreads $spread
    puts $report [format "spread %-18s %8.1f" $group $spread]
  }
}
read_sdc $flow_sdc
close $report

# Each lane's range at its rising-edge and falling-edge flop, over late and
# early arrivals and both data transitions
foreach port [lsort -dictionary [dict keys $lane_figures]] {
  set figures {}
  set lane_worst 0.0
  foreach edge {rise fall} {
    set offsets {}
    foreach {entry_edge offset} [dict get $lane_figures $port] {
      if {$entry_edge eq $edge} { lappend offsets $offset }
    }
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    lappend figures [format "%s %.1f to %.1f ps" $edge $low $high]
    set lane_worst [expr {max($lane_worst, abs($low), abs($high))}]
  }
  puts [format "final lane %s at %s: %s, worst %.1f ps" $port $corner [join $figures {, }] $lane_worst]
}
verdict lane_offset $faults [format "largest offset %.1f ps, limit %.0f ps" $worst $lane_offset_limit]
set widest [tcl::mathfunc::max {*}$spreads]
set faults {}
if {$widest > $lane_spread_limit} {
  lappend faults [format "lanes spread over %.1f ps, limit %.0f ps" $widest $lane_spread_limit]
}
verdict lane_spread $faults [format "widest spread %.1f ps, limit %.0f ps" $widest $lane_spread_limit]

# THRESHOLD FLAVOURS
if {$corner eq "ss"} {
  set slvt 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} { continue }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  set share [expr {100.0 * $slvt / max($total, 1)}]
  set faults {}
  if {$total == 0 || $share > $slvt_limit} {
    lappend faults [format "%d SLVT cells of %d, %.1f %%" $slvt $total $share]
  }
  verdict slvt_share $faults [format "%d SLVT cells of %d, %.1f %%, limit %.0f %%" $slvt $total $share $slvt_limit]
}

# HOLD DELAY CELLS
# Judged only where a build sets hold_cell_limit. Delay cells of either
# threshold flavour count.
if {$corner eq "ss" && $hold_cell_limit ne ""} {
  set delay_cells 0
  set placed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} { continue }
    incr placed
    if {[regexp {^HB[0-9]+x} [$master getName]]} { incr delay_cells }
  }
  set faults {}
  if {$placed == 0 || $delay_cells > $hold_cell_limit} {
    lappend faults [format "%d hold delay cells of %d placed cells, limit %d" $delay_cells $placed $hold_cell_limit]
  }
  verdict hold_cells $faults [format "%d hold delay cells of %d placed cells, limit %d" $delay_cells $placed $hold_cell_limit]
}

if {$failures > 0} {
  puts "final checks at $corner: $failures failed"
  exit 1
}
puts "final checks at $corner: all passed"
