set with_hold_corner 1
set clock_tree_built 1
source [file join [file dirname [info script]] lib.tcl]
source $::env(LAYOUT_HOOKS)

# The start is release 1.0's routed and filled layout. Its fill goes first,
# and is put back by the final stage around the new cells.
set start $::env(ECO_START)
read_db $start/final.odb
read_timing
set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

set fill_masters {}
foreach cell $fill_cells { lappend fill_masters $cell }
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "eco1: $fill_count fill cells removed"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# NETLIST CHANGE
# Cones of the changed registers and outputs come from the target netlist,
# and the cells that they replace go.
set changed_nets [change_netlist $build/target.v]
puts "eco1: $changed_nets nets changed by the new netlist"

# The new netlist's gate names may repeat names of cells that went, so a
# cell counts as new by its master and place as well, and new gates are
# renamed apart. Registers keep their names.
set added {}
set reused [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend added $inst
    dict set reused $name 1
  }
}
set removed {}
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL" || [dict exists $reused $name]} { lappend removed [list $name [lindex $entry 1]] }
}
foreach inst $added {
  if {![[$inst getMaster] isSequential]} { $inst rename "eco1_[$inst getName]" }
}
foreach name [dict keys $reused] { dict unset before $name }
puts "eco1: [llength $added] cells added, [llength $removed] removed"

# CLOCK AND SCAN ENABLE LEAVES
# Each new flop takes the clock leaf net, and the scan_en leaf net, of the
# nearest release 1.0 flop that shared its clock net in the target netlist.
set peers [dict create]
set new_clock [dict create]
set channel [open $build/reports/eco_clock_peers.tsv]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] kind name net
  if {$kind eq "peer"} { dict lappend peers $net $name } else { dict set new_clock $name $net }
}
close $channel

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# New cells are placed near their pins first, so the nearest peer is known.
foreach inst $added {
  if {![$inst isPlaced]} { error "eco1: [$inst getName] has no place" }
}
set sinks {}
dict for {name net} $new_clock {
  set inst [$block findInst $name]
  lassign [center $inst] x y
  set best ""
  set best_distance 0
  foreach peer [dict get $peers $net] {
    set other [$block findInst $peer]
    lassign [center $other] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  lappend sinks [list $name [$best getName] [[[$best findITerm CLK] getNet] getName]]
}
set channel [open $build/reports/eco_clock_sinks.tsv w]
puts $channel "instance\tpeer\tleaf_net"
foreach entry $sinks { puts $channel [join $entry \t] }
close $channel
puts "eco1: [llength $sinks] new clock sinks on leaf nets of release 1.0"

# SCAN CHAINS
# The target netlist put each new flop after a chain flop of its clock net
# found by name, which may lie far away. Each now follows the same nearest
# peer whose clock leaf it took, so no lockup latch is needed and the scan
# wire stays short. Only the pins whose chain predecessor changed are
# connected again.
set chains [dict create]
set domain_of [dict create]
set channel [open $build/reports/target_chains.tsv]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] chain position name cell domain
  dict lappend chains $chain $name
  dict set domain_of $name $domain
}
close $channel

set after [dict create]
foreach entry $sinks {
  lassign $entry name peer
  dict lappend after $peer $name
}

proc chain_output {inst} {
  if {[string match DLL* [[$inst getMaster] getName]]} { return [[$inst findITerm Q] getNet] }
  return [[$inst findITerm QN] getNet]
}

set restitched 0
set scan_nets {}
set report [open $build/reports/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tcell\tdomain"
foreach chain [lsort -integer [dict keys $chains]] {
  set old_order [dict get $chains $chain]
  set order {}
  foreach name $old_order {
    if {[dict exists $new_clock $name]} { continue }
    lappend order $name
    if {[dict exists $after $name]} {
      foreach added_flop [lsort -dictionary [dict get $after $name]] {
        lappend order $added_flop
        dict set domain_of $added_flop [dict get $domain_of $name]
      }
    }
  }
  set old_previous [dict create]
  set previous "port:scan_in\[$chain\]"
  foreach name $old_order {
    dict set old_previous $name $previous
    set previous $name
  }
  dict set old_previous "port:scan_out\[$chain\]" $previous

  set previous "port:scan_in\[$chain\]"
  set position 0
  foreach name [concat $order [list "port:scan_out\[$chain\]"]] {
    if {![dict exists $old_previous $name] || [dict get $old_previous $name] ne $previous} {
      if {[string match port:* $previous]} {
        set net [[$block findBTerm [string range $previous 5 end]] getNet]
      } else {
        set net [chain_output [$block findInst $previous]]
      }
      if {[string match port:* $name]} {
        set term [$block findBTerm [string range $name 5 end]]
      } else {
        set inst [$block findInst $name]
        set term [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]]
      }
      if {[$term getNet] ne "NULL"} { lappend scan_nets [$term getNet] }
      $term disconnect
      $term connect $net
      lappend scan_nets $net
      incr restitched
    }
    if {![string match port:* $name]} {
      set inst [$block findInst $name]
      puts $report "$chain\t$position\t$name\t[[$inst getMaster] getName]\t[dict get $domain_of $name]"
      incr position
    }
    set previous $name
  }
}
close $report
puts "eco1: $restitched scan pins connected again for the new flops' chain places"

# Clock nets that lost every sink, and drivers left without loads, go too.
set swept 1
while {$swept > 0} {
  set swept 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] == 0} { continue }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} { continue }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      incr loads [llength [$net getBTerms]]
      foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} { incr loads }
      }
    }
    if {$outputs > 0 && $loads == 0 && ![$inst isDoNotTouch]} {
      lappend removed [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
      incr swept
    }
  }
}
puts "eco1: [expr {[llength $removed]}] cells removed with those left driving nothing"

set channel [open $build/reports/eco_removed.tsv w]
puts $channel "instance\tcell"
foreach entry [lsort -index 0 $removed] { puts $channel [join $entry \t] }
close $channel
set channel [open $build/reports/eco_added.tsv w]
puts $channel "instance\tcell"
foreach inst $added { puts $channel "[$inst getName]\t[[$inst getMaster] getName]" }
close $channel

# PLACEMENT
# Every release 1.0 cell is locked while the new cells are legalized.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose -report_file $build/reports/eco1_placement.rpt
connect_supplies

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [$inst getLocation]} { incr moved }
}
if {$moved > 0} { error "eco1: $moved release 1.0 cells moved" }

# ROUTING
# Only the nets whose pins changed lose their wires, and the router
# connects them again around the rest.
global_route -start_incremental
set touched [dict create]
foreach inst $added {
  if {[$block findInst [$inst getName]] eq "NULL"} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach entry $sinks {
  set net [$block findNet [lindex $entry 2]]
  dict set touched [$net getName] $net
}
foreach net $scan_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco1: [dict size $touched] nets of new cells routed again"
global_route -end_incremental

set antenna_count [check_antennas -report_file $build/reports/eco1_antenna.rpt]
if {$antenna_count > 0} {
  repair_antennas -jumper_only
}

detailed_route -output_drc $build/reports/eco1_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

set violations 0
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
  set violations [$category getMarkerCount]
}
puts "eco1: $violations router violations"
connect_supplies
save_design route

# REPORTS
# Extraction drops the router's patches, so it comes after the database is
# written.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_slacks $build/reports/eco1_slack.rpt
report_units $build/reports/eco1_units.rpt
