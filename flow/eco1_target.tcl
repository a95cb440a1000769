source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] scan.tcl]

# The patched RTL's synthesis, with release 1.0's scan flops, chains,
# lockup latches, scan outputs and receive lane delays put back by name, is
# the netlist that the start layout is changed to. New flops become scan
# flops and join the chain of a release 1.0 flop on the same clock net, right
# after it, so that no lockup latch is needed.
set start $::env(ECO_START)
read_verilog $build/synth.v
link_design $::env(DESIGN_TOP)
set block [ord::get_db_block]
set db [ord::get_db]

# START LAYOUT'S TEST STRUCTURES
set rows {}
set channel [open $build/start_dft.tsv]
gets $channel
while {[gets $channel line] >= 0} {
  lappend rows [split $line \t]
}
close $channel

set start_cell [dict create]
set start_source [dict create]
set chain_rows {}
set channel [open $start/reports/scan_chains.tsv]
gets $channel
while {[gets $channel line] >= 0} {
  lappend chain_rows [split $line \t]
}
close $channel

foreach row $rows {
  lassign $row kind name cell pin source
  if {$kind in {flop latch}} {
    dict set start_cell $name $cell
    dict set start_source $name $source
  }
}

# REGISTERS
# A register keeps the master it has in the start layout. Each is rebuilt
# under its own name, since the scan twin has pins that the plain flop lacks.
proc rebuild_instance {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco1_target: $name has no pin $pin on [$master getName]" }
    $iterm connect $net
  }
  return $inst
}

set enable [scan_enable_net]
set new_flops {}
set rebuilt 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ASYNC)} $cell]} { continue }
  if {[dict exists $start_cell $name]} {
    set master [$db findMaster [dict get $start_cell $name]]
  } elseif {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $cell -> base suffix] && [dict exists $scan_flop_map $base] && ![scan_excluded $name]} {
    set master [$db findMaster [dict get $scan_flop_map $base]$suffix]
    lappend new_flops $name
  } else {
    error "eco1_target: new register $name ($cell) has no scan twin"
  }
  if {[$master getName] ne $cell} {
    set inst [rebuild_instance $inst $master]
    incr rebuilt
  }
  if {[$inst findITerm SE] ne "NULL"} { [$inst findITerm SE] connect $enable }
}
puts "eco1_target: $rebuilt registers take their start layout's master, [llength $new_flops] registers are new"

set removed {}
dict for {name cell} $start_cell {
  if {![string match DLL* $cell] && [$block findInst $name] eq "NULL"} { lappend removed $name }
}
puts "eco1_target: [llength $removed] start registers are gone: [lrange $removed 0 9]"

# LOCKUP LATCHES
foreach row $rows {
  lassign $row kind name cell pin source
  if {$kind ne "latch"} { continue }
  set from [$block findInst [string range $source 5 end]]
  if {![string match inst:* $source] || $from eq "NULL"} { error "eco1_target: lockup $name follows $source, which is gone" }
  set latch [odb::dbInst_create $block [$db findMaster $cell] $name]
  [$latch findITerm D] connect [output_net $from]
  [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
  [$latch findITerm Q] connect [odb::dbNet_create $block "${name}_q"]
}

# CHAIN ORDER
# Release 1.0's chains, with each new flop after the chain element on its
# clock net whose name shares the longest start with its own.
set chains [dict create]
foreach row $chain_rows {
  lassign $row chain position name cell domain
  if {[lsearch -exact $removed $name] >= 0} { continue }
  dict lappend chains $chain [list $name $domain]
}

proc shared_start {a b} {
  set length 0
  while {$length < [string length $a] && [string index $a $length] eq [string index $b $length]} { incr length }
  return $length
}

set position_of [dict create]
dict for {chain elements} $chains {
  set index 0
  foreach element $elements {
    dict set position_of [lindex $element 0] [list $chain $index]
    incr index
  }
}

set insertions [dict create]
foreach name $new_flops {
  set inst [$block findInst $name]
  set clock [[$inst findITerm CLK] getNet]
  set best ""
  set best_length -1
  foreach iterm [$clock getITerms] {
    set other [[$iterm getInst] getName]
    if {![dict exists $position_of $other]} { continue }
    set length [shared_start $name $other]
    if {$length > $best_length} {
      set best $other
      set best_length $length
    }
  }
  if {$best eq ""} { error "eco1_target: no chain flop shares the clock net of $name" }
  dict lappend insertions $best $name
}

set report [open $build/reports/target_chains.tsv w]
puts $report "chain\tposition\tinstance\tcell\tdomain"
foreach chain [lsort -integer [dict keys $chains]] {
  set order {}
  foreach element [dict get $chains $chain] {
    lassign $element name domain
    lappend order [list $name $domain]
    if {[dict exists $insertions $name]} {
      foreach added [lsort -dictionary [dict get $insertions $name]] { lappend order [list $added $domain] }
    }
  }
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach element $order {
    lassign $element name domain
    set inst [$block findInst $name]
    set input [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]
    if {$input eq "SI"} { [$inst findITerm SI] connect $previous_net }
    set output [expr {$input eq "D" ? [[$inst findITerm Q] getNet] : [output_net $inst]}]
    set previous_net $output
    puts $report "$chain\t$position\t$name\t[[$inst getMaster] getName]\t$domain"
    incr position
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    remove_dangling_drivers $old_net
  }
  $scan_out connect $previous_net
}
close $report

# RECEIVE LANES
foreach row $rows {
  lassign $row kind name cell pin source
  if {$kind ne "lane"} { continue }
  set lane [odb::dbInst_create $block [$db findMaster $cell] $name]
  [$lane findITerm Y] connect [odb::dbNet_create $block "${name}_y"]
}
foreach row $rows {
  lassign $row kind name cell pin source
  if {$kind eq "lane"} {
    set lane [$block findInst $name]
    if {[string match port:* $source]} {
      [$lane findITerm A] connect [[$block findBTerm [string range $source 5 end]] getNet]
    } else {
      [$lane findITerm A] connect [[[$block findInst [string range $source 5 end]] findITerm Y] getNet]
    }
  } elseif {$kind eq "lane_load"} {
    set load [$block findInst $name]
    if {$load eq "NULL"} { error "eco1_target: lane load $name is gone" }
    [$load findITerm $pin] connect [[[$block findInst [string range $source 5 end]] findITerm Y] getNet]
  }
}

# CLOCK PEERS
# A new flop's clock pin is later moved onto the leaf net of the nearest
# release 1.0 flop that shares its clock net here.
set peers [open $build/reports/eco_clock_peers.tsv w]
puts $peers "kind\tinstance\tclock_net"
set peer_nets [dict create]
foreach name $new_flops {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  puts $peers "new\t$name\t[$net getName]"
  dict set peer_nets [$net getName] $net
}
dict for {net_name net} $peer_nets {
  foreach iterm [$net getITerms] {
    set other [[$iterm getInst] getName]
    if {[dict exists $position_of $other] && [[$iterm getMTerm] getName] eq "CLK"} {
      puts $peers "peer\t$other\t$net_name"
    }
  }
}
close $peers

write_verilog $build/target.v
puts "eco1_target: [llength $new_flops] new scan flops in the chains, target written"
