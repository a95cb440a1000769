source [file join [file dirname [info script]] lib.tcl]

# One row a hold delay cell of the final database, timed at FF on the
# sign-off's parasitics (HOLD_CENSUS_SPEF) or on this session's extraction.
# The mode is the SDC's (FLOW_SDC), so func and shift take a session each.
foreach name {HOLD_CENSUS_OUT HOLD_CENSUS_STAGES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold census: $name is not set"
  }
}
set stage_list $::env(HOLD_CENSUS_STAGES)
if {![file isfile $stage_list]} {
  error "hold census: stage list $stage_list is missing"
}
set spef ""
if {[info exists ::env(HOLD_CENSUS_SPEF)]} { set spef $::env(HOLD_CENSUS_SPEF) }
if {$spef ne "" && ![file isfile $spef]} {
  error "hold census: parasitics $spef are missing"
}
if {![regexp {_(func|shift)\.sdc$} $flow_sdc -> mode]} {
  set mode [file rootname [file tail $flow_sdc]]
}

# STAGE OF EACH CELL
set stages [dict create]
set channel [open $stage_list]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {![regexp {^(\S+)\t(HB[1-4]xp67_ASAP7_75t_S?L)\t(cts|route|eco|eco_fix)$} $line -> name master stage]} {
    error "hold census: $stage_list line $number unparsed: '$line'"
  }
  dict set stages $name [list $master $stage]
}
close $channel
if {[dict size $stages] == 0} {
  error "hold census: stage list $stage_list is empty"
}

# TIMING
if {[llength $corners] != 1 || [lindex $corners 0] ne $hold_corner} {
  error "hold census: times the hold corner alone, set FLOW_CORNER=$hold_corner"
}
set corner $hold_corner
read_db $build/final.odb
set ::clock_tree_built 1
read_timing
if {$spef ne ""} {
  read_spef $spef
  set parasitics [file tail $spef]
} else {
  extract_routed -for_timing
  set parasitics extracted
}

set database_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^HB[1-4]xp67_ASAP7_75t_S?L$} [[$inst getMaster] getName]]} { incr database_cells }
}
if {$database_cells != [dict size $stages]} {
  error "hold census: final.odb has $database_cells hold delay cells, the stage list [dict size $stages]"
}

# Repair target of each stage at FF, and the hold uncertainty that it gave
# the SRAM clock pins (0 for the clock's own)
set stage_targets [dict create \
  cts     [list $hold_margin 0.0] \
  route   [list $hold_margin $macro_hold_uncertainty] \
  eco     [list $eco_hold_margin $eco_macro_hold_uncertainty] \
  eco_fix [list $eco_hold_margin $eco_macro_hold_uncertainty]]
set hold_goal $hold_margin

proc picoseconds {seconds} {
  expr {$seconds * 1e12}
}

# Figures of a hold path end, in ps. The padding is the sum of the delay
# cells' own delays along the path. CRPR is credited to the skew, because
# the launch and capture arrivals are the early and late ones of a shared
# tree.
proc path_figures {end} {
  global stages
  set padding 0.0
  set previous ""
  set start ""
  foreach point [$end points] {
    set pin [get_full_name [$point pin]]
    set arrival [picoseconds [$point arrival]]
    if {$start eq ""} { set start [list $pin $arrival] }
    if {[regexp {^(.*)/Y$} $pin -> inst] && [dict exists $stages $inst]} {
      lassign $previous previous_pin previous_arrival
      if {$previous_pin ne "$inst/A"} {
        error "hold census: path to [get_full_name [$end pin]] reaches $pin from '$previous_pin'"
      }
      set padding [expr {$padding + $arrival - $previous_arrival}]
    }
    set previous [list $pin $arrival]
  }
  if {$previous eq ""} {
    error "hold census: path to [get_full_name [$end pin]] has no points"
  }
  set slack [picoseconds [$end slack]]
  set required [picoseconds [$end data_required_time]]
  set arrival [picoseconds [$end data_arrival_time]]
  set hold_time [picoseconds [$end margin]]
  set crpr [picoseconds [$end check_crpr]]
  set capture [picoseconds [$end target_clk_delay]]
  set uncertainty [expr {$required - [picoseconds [$end target_clk_arrival]] - $crpr - $hold_time}]
  set launch [expr {$capture + [picoseconds [$end clk_skew]] + $uncertainty + $crpr}]

  # An input port launches at its input delay, which the interface
  # constraints tie to a clock arrival, and the timer gives such a path no
  # launch latency.
  if {[string first / [lindex $start 0]] < 0} {
    set launch [lindex $start 1]
  }
  if {abs($arrival - $required - $slack) > 0.01 || $launch > $arrival} {
    error "hold census: path to [get_full_name [$end pin]] unparsed (slack $slack, arrival $arrival, required $required, launch $launch)"
  }
  dict create slack $slack padding $padding unpadded [expr {$slack - $padding}] \
    launch $launch capture $capture crpr $crpr skew [expr {$capture + $crpr - $launch}] \
    hold_time $hold_time uncertainty $uncertainty
}

proc worst_end {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
  }
  return $worst
}

# ENDPOINTS
# Each cell is followed forward through delay cells, buffers and inverters.
# An endpoint is a flop's D or SI, an SRAM input or an output port. A cell
# that reaches other logic is classed other and takes the worst hold path
# through its own output.
proc endpoint_class {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set port [get_property $pin lib_pin_name]
  if {[string match fakeram* $master]} { return "SRAM input" }
  if {[string match SDF* $master] && $port eq "SI"} { return "scan input" }
  if {[string match SDF* $master] || [string match DFF* $master]} {
    if {$port eq "D"} { return "flop data input" }
  }
  if {[regexp {^(HB[1-4]xp67|BUF|INV)} $master]} { return through }
  return other
}

set figures [dict create]
set rows {}
dict for {name entry} $stages {
  lassign $entry master stage
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    error "hold census: $name is not in the timing netlist"
  }
  set classes {}
  set endpoints {}
  set visited [dict create]
  set queue [list [get_pins $name/Y]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue driver]
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] == 0} { continue }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend classes "output port"
      lappend endpoints $port
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_name [get_full_name $load]
      if {[dict exists $visited $load_name]} { continue }
      dict set visited $load_name 1
      set class [endpoint_class $load]
      if {$class eq "through"} {
        lappend queue {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
      } elseif {$class ne "other"} {
        lappend classes $class
        lappend endpoints $load
      } else {
        lappend classes other
      }
    }
  }

  # Worst endpoint of the cell, or the worst path through it into other logic
  set class ""
  set worst_pin ""
  set names {}
  if {"other" in $classes} {
    set end [worst_end [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1 -endpoint_path_count 1]]
    set class other
    if {$end ne ""} {
      set worst_pin [get_full_name [$end pin]]
      lappend names $worst_pin
      dict set figures "$name $worst_pin" [path_figures $end]
    }
  } else {
    set worst_slack ""
    foreach endpoint $endpoints kind $classes {
      set endpoint_name [get_full_name $endpoint]
      lappend names $endpoint_name
      if {![dict exists $figures $endpoint_name]} {
        set end [worst_end [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 -endpoint_path_count 1]]
        dict set figures $endpoint_name [expr {$end eq "" ? {} : [path_figures $end]}]
      }
      set path [dict get $figures $endpoint_name]
      set slack [expr {$path eq {} ? "" : [dict get $path slack]}]
      if {$class eq "" || ($slack ne "" && ($worst_slack eq "" || $slack < $worst_slack))} {
        set class $kind
        set worst_pin $endpoint_name
        set worst_slack $slack
      }
    }
  }
  if {$class eq ""} {
    error "hold census: $name reaches no endpoint"
  }
  lappend rows [list $name $master $stage $class $worst_pin [lsort -unique $names]]
}

# CAUSES
# The target of an endpoint is that of the last stage that padded it. The
# padding it needed is the target less the slack without padding, and its
# cause is the first of: margin above the goal, launch-to-capture skew
# (stitch order at scan inputs), SRAM hold time, short path.
set order {cts route eco eco_fix}
set endpoint_stage [dict create]
foreach row $rows {
  lassign $row name master stage class worst_pin names
  foreach endpoint $names {
    if {![dict exists $endpoint_stage $endpoint] ||
        [lsearch $order $stage] > [lsearch $order [dict get $endpoint_stage $endpoint]]} {
      dict set endpoint_stage $endpoint $stage
    }
  }
}

proc cause_of {class path target} {
  global hold_goal
  if {$path eq {}} { return untimed }
  set unpadded [dict get $path unpadded]
  set skew [dict get $path skew]
  if {$unpadded >= $hold_goal} { return margin }
  if {$skew > 0 && $unpadded + $skew >= $hold_goal} {
    return [expr {$class eq "scan input" ? "stitch order" : "skew"}]
  }
  if {$class eq "SRAM input"} { return "SRAM hold time" }
  return "short path"
}

set output [open $::env(HOLD_CENSUS_OUT) w]
puts $output [join {cell master stage class endpoint endpoints mode slack_ps padding_ps unpadded_ps
  launch_ps capture_ps crpr_ps skew_ps hold_time_ps uncertainty_ps endpoint_stage target_ps needed_ps cause} \t]
set summary [dict create]
foreach row $rows {
  lassign $row name master stage class worst_pin names
  set key [expr {$class eq "other" ? "$name $worst_pin" : $worst_pin}]
  set path [expr {[dict exists $figures $key] ? [dict get $figures $key] : {}}]
  set last_stage $stage
  if {$worst_pin ne "" && [dict exists $endpoint_stage $worst_pin]} {
    set last_stage [dict get $endpoint_stage $worst_pin]
  }
  set values [lrepeat 9 -]
  set target -
  set needed -
  if {$path ne {}} {
    lassign [dict get $stage_targets $last_stage] margin macro_uncertainty
    set target $margin
    if {$class eq "SRAM input" && $macro_uncertainty > 0} {
      set target [expr {$margin + $macro_uncertainty - [dict get $path uncertainty]}]
    }
    set needed [format %.2f [expr {$target - [dict get $path unpadded]}]]
    set target [format %.2f $target]
    set values {}
    foreach field {slack padding unpadded launch capture crpr skew hold_time uncertainty} {
      lappend values [format %.2f [dict get $path $field]]
    }
  }
  set cause [cause_of $class $path $target]
  puts $output [join [concat [list $name $master $stage $class $worst_pin [join $names " "] $mode] $values [list $last_stage $target $needed $cause]] \t]
  dict lappend summary "$class\t$cause" [list $name $worst_pin $stage $path]
}
close $output

# SUMMARY
puts [format "hold census %s at %s on %s: %d delay cells" $mode $corner $parasitics [llength $rows]]
puts [format "%-16s %-16s %6s %9s" class cause cells endpoints]
foreach key [lsort [dict keys $summary]] {
  lassign [split $key \t] class cause
  set entries [dict get $summary $key]
  set endpoints [lsort -unique [lsearch -all -inline -not [lmap entry $entries { lindex $entry 1 }] {}]]
  puts [format "%-16s %-16s %6d %9d" $class $cause [llength $entries] [llength $endpoints]]
}
puts [format "%-16s %6s %6s %6s %6s" class cts route eco eco_fix]
foreach class {"scan input" "flop data input" "SRAM input" "output port" other} {
  set counts [dict create cts 0 route 0 eco 0 eco_fix 0]
  set skews {}
  dict for {key entries} $summary {
    if {[lindex [split $key \t] 0] ne $class} { continue }
    foreach entry $entries {
      lassign $entry name endpoint stage path
      dict incr counts $stage
      if {$path ne {}} { dict set skews $endpoint [dict get $path skew] }
    }
  }
  puts [format "%-16s %6d %6d %6d %6d" $class {*}[dict values $counts]]
  set values [lsort -real [dict values $skews]]
  if {[llength $values] > 0} {
    set later 0
    foreach value $values {
      if {$value > 0} { incr later }
    }
    set middle [lindex $values [expr {[llength $values] / 2}]]
    puts [format "skew %s: %d endpoints timed, %d with capture later than launch, median %.1f ps" $class [llength $values] $later $middle]
  }
}

# Endpoints that the route stage padded and the ECO padded again
set stages_at [dict create]
foreach row $rows {
  lassign $row name master stage class worst_pin names
  foreach endpoint $names { dict lappend stages_at $endpoint [list $name $stage] }
}
set again 0
set again_cells 0
set again_eco_cells 0
dict for {endpoint entries} $stages_at {
  set seen [lsort -unique [lmap entry $entries { lindex $entry 1 }]]
  if {"cts" ni $seen && "route" in $seen && ("eco" in $seen || "eco_fix" in $seen)} {
    incr again
    incr again_cells [llength $entries]
    foreach entry $entries {
      if {[lindex $entry 1] in {eco eco_fix}} { incr again_eco_cells }
    }
  }
}
puts "route then ECO: $again endpoints first padded at route and again at the ECO, $again_cells cells on them, $again_eco_cells of them from the ECO"
puts "wrote $::env(HOLD_CENSUS_OUT)"
