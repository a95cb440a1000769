source [file join [file dirname [info script]] lib.tcl]

# SPEF files written on the way go to CORRELATION_DIR, never to the build.
set corner     [lindex $corners 0]
set scratch    $::env(CORRELATION_DIR)
set signoff_spef $::env(CORRELATION_SPEF)
foreach file [list $build/final.odb $signoff_spef $flow_sdc] {
  if {![file exists $file] || [file size $file] == 0} {
    error "hold correlation: $file is missing or empty"
  }
}
file mkdir $scratch

# DESIGN
read_db $build/final.odb
set ::clock_tree_built 1
read_timing

# ENDPOINTS
set classes {flop_d flop_si sram_wd sram_other output}
set endpoints [dict create]
foreach class $classes { dict set endpoints $class {} }
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match DFF* $master]} {
    foreach {pin_name class} {D flop_d SI flop_si} {
      if {[$inst findITerm $pin_name] ne "NULL"} {
        dict lappend endpoints $class [get_pins "[$inst getName]/$pin_name"]
      }
    }
  } elseif {[string match fakeram_* $master]} {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} { continue }
      set pin_name [$mterm getName]
      if {$pin_name eq "clk"} { continue }
      set class [expr {[string match wd_in* $pin_name] ? "sram_wd" : "sram_other"}]
      dict lappend endpoints $class [get_pins "[$inst getName]/$pin_name"]
    }
  }
}
dict set endpoints output [get_ports [all_outputs]]
foreach class $classes {
  puts "hold correlation: $class [llength [dict get $endpoints $class]] endpoints"
}

# Slack of every endpoint, in the constraints' unit (ps); unconstrained
# ones are left out.
proc hold_slacks {} {
  global endpoints classes
  set slacks [dict create]
  foreach class $classes {
    dict set slacks $class {}
    foreach pin [dict get $endpoints $class] {
      set slack [get_property $pin slack_min]
      if {$slack eq "" || abs($slack) > 1e6} { continue }
      dict set slacks $class [get_full_name $pin] $slack
    }
  }
  return $slacks
}

proc cut_resistances {} {
  set values {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} { lappend values "[$layer getName]=[format %.1f [$layer getResistance]]" }
  }
  return [join $values " "]
}

# VARIANTS
# read_timing sources the platform's RC file, which gives the via layers
# their resistance in the database, so the flow's own extraction has counted
# it all along. The case without via resistance is made by zeroing them.
# The router's extraction cuts wires into resistors of at most 50 ohm unless
# a resistance limit is given; the sign-off's keeps each straight piece of
# wire whole. CORRELATION_MAX_RES lists the limits (ohm) to try.
set results [dict create]
set saved_cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} { lappend saved_cuts $layer [$layer getResistance] }
}
set limits [expr {[info exists ::env(CORRELATION_MAX_RES)] ? $::env(CORRELATION_MAX_RES) : {}}]

puts "hold correlation: flow, cut resistance [cut_resistances]"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
dict set results flow [hold_slacks]
set variants {flow}

foreach limit $limits {
  puts "hold correlation: flow with -max_res $limit"
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing -max_res $limit
  dict set results r$limit [hold_slacks]
  lappend variants r$limit
}

foreach {layer ohms} $saved_cuts { $layer setResistance 0.0 }
puts "hold correlation: no via resistance, cut resistance [cut_resistances]"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
dict set results no_vias [hold_slacks]
lappend variants no_vias
foreach {layer ohms} $saved_cuts { $layer setResistance $ohms }

# Without -for_timing the result reaches the timer through a SPEF file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $scratch/flow_plain_$corner.spef
read_spef $scratch/flow_plain_$corner.spef
dict set results plain [hold_slacks]
lappend variants plain

read_spef $signoff_spef
dict set results signoff [hold_slacks]
set compared $variants
lappend variants signoff

# REPORT
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} { return 0.0 }
  if {$count % 2} { return [lindex $sorted [expr {$count / 2}]] }
  expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

proc ps {value} { format %.1f $value }

puts ""
puts "hold at $corner, slack over the endpoints of each class (ps)"
puts [format "%-11s %-8s %6s %8s %8s %8s" class parasitics count worst p10 median]
foreach class $classes {
  foreach variant $variants {
    set values [lsort -real [dict values [dict get $results $variant $class]]]
    if {[llength $values] == 0} { continue }
    set p10 [lindex $values [expr {[llength $values] / 10}]]
    puts [format "%-11s %-8s %6d %8s %8s %8s" $class $variant [llength $values] \
      [ps [lindex $values 0]] [ps $p10] [ps [median $values]]]
  }
}

puts ""
puts "hold at $corner, each endpoint's slack less its slack on the sign-off's parasitics (ps)"
puts [format "%-11s %-8s %6s %8s %8s %8s %8s  %s" class parasitics count largest median smallest "> 1 ps" "largest at"]
foreach class $classes {
  set reference [dict get $results signoff $class]
  foreach variant $compared {
    set differences {}
    set over 0
    set largest_pin ""
    set largest -1e9
    dict for {pin slack} [dict get $results $variant $class] {
      if {![dict exists $reference $pin]} { continue }
      set difference [expr {$slack - [dict get $reference $pin]}]
      lappend differences $difference
      if {$difference > 1.0} { incr over }
      if {$difference > $largest} {
        set largest $difference
        set largest_pin $pin
      }
    }
    if {[llength $differences] == 0} { continue }
    puts [format "%-11s %-8s %6d %8.1f %8.1f %8.1f %8d  %s" $class $variant [llength $differences] \
      $largest [median $differences] [tcl::mathfunc::min {*}$differences] $over $largest_pin]
  }
}

# Worst hold endpoint of each class on the sign-off's parasitics
puts ""
foreach class $classes {
  set reference [dict get $results signoff $class]
  if {[dict size $reference] == 0} { continue }
  set worst [lindex [lsort -real -stride 2 -index 1 $reference] 0]
  set figures {}
  foreach variant $variants {
    if {[dict exists $results $variant $class $worst]} {
      lappend figures "$variant [ps [dict get $results $variant $class $worst]]"
    }
  }
  puts "hold correlation: worst $class at sign-off $worst: [join $figures {, }] ps"
}
