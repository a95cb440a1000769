# Wire from each macro's read data pins to the bank's read mux, on the
# routed database: for each macro, the longest routed net among its rd_out
# pins, and the longest straight distance from such a pin to the cell that
# it drives.
source [file join [file dirname [info script]] lib.tcl]

read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build/reports/mux_reach.rpt w]
puts $report [format "%-60s %12s %12s" macro "routed (um)" "straight (um)"]
set worst 0.0
set measured 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set longest 0.0
  set farthest 0.0
  foreach iterm [$inst getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getITermCount] < 2} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "mux_reach: [$net getName] has no routed wire"
    }
    set longest [expr {max($longest, [$wire getLength] / double($dbu))}]
    lassign [$iterm getAvgXY] found x y
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} { continue }
      lassign [$load getAvgXY] found load_x load_y
      set farthest [expr {max($farthest, (abs($load_x - $x) + abs($load_y - $y)) / double($dbu))}]
    }
    incr measured
  }
  puts $report [format "%-60s %12.1f %12.1f" [$inst getName] $longest $farthest]
  set worst [expr {max($worst, $longest)}]
}
close $report
if {$measured == 0} {
  error "mux_reach: no read data pin measured"
}
puts [format "mux_reach: %d read data pins, longest routed net %.1f um" $measured $worst]
