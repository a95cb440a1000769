source [file join [file dirname [info script]] lib.tcl]

# The ECO's target netlist is the patched RTL's synthesis with the test
# structures of release 1.0 put back by name. This reads them off the start
# layout: the masters of its registers, the chain order with its lockup
# latches, the scan outputs and the receive lanes' delay chains.
set start $::env(ECO_START)
read_db $start/final.odb
set block [ord::get_db_block]

# The element that drives a pin, through any buffers and inverter pairs that
# repair, hold fixing or the scan_en tree put between. An odd number of
# inverters is an error, since the chain would then differ from release 1.0.
proc pin_source {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [checked_source "port:[$bterm getName]" $inverted] }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} { return "none" }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match lane_delay_* [$inst getName]]} { return [checked_source "inst:[$inst getName]" $inverted] }
    if {[regexp {^(BUF|HB)[^_]*_ASAP7} $cell]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[regexp {^INV[^_]*_ASAP7} $cell]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [checked_source "inst:[$inst getName]" $inverted]
  }
  return "none"
}

proc checked_source {source inverted} {
  if {$inverted} { error "eco1_dft: $source reaches a scan pin inverted" }
  return $source
}

set channel [open $build/start_dft.tsv w]
puts $channel "kind\tinstance\tcell\tpin\tsource"
set counts [dict create flop 0 latch 0 lane 0 lane_load 0 port 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ASYNC)} $cell]} {
    set si [$inst findITerm SI]
    set source [expr {$si ne "NULL" ? [pin_source $si] : ""}]
    puts $channel "flop\t$name\t$cell\tSI\t$source"
    dict incr counts flop
  } elseif {[string match DLL* $cell]} {
    puts $channel "latch\t$name\t$cell\tD\t[pin_source [$inst findITerm D]]"
    dict incr counts latch
  } elseif {[string match lane_delay_* $name]} {
    puts $channel "lane\t$name\t$cell\tA\t[pin_source [$inst findITerm A]]"
    dict incr counts lane
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal] && ![string match lane_delay_* [[$load getInst] getName]]} {
        puts $channel "lane_load\t[[$load getInst] getName]\t\t[[$load getMTerm] getName]\tinst:$name"
        dict incr counts lane_load
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    set net [$bterm getNet]
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} { error "eco1_dft: [$bterm getName] has no driver" }
    # The port's own net, traced from a load pin of it
    set source "inst:[[$driver getInst] getName]"
    set cell [[[$driver getInst] getMaster] getName]
    if {[regexp {^(BUF|HB)} $cell]} { set source [pin_source [[$driver getInst] findITerm A]] }
    puts $channel "port\t[$bterm getName]\t\t\t$source"
    dict incr counts port
  }
}
close $channel
puts "eco1_dft: $counts"
