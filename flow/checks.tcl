source [file join [file dirname [info script]] lib.tcl]

set stage $::env(CHECK_STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {check text} {
  global failures
  lappend failures $check
  set lines {}
  foreach line [split $text \n] {
    if {[string trim $line] ne ""} { lappend lines [string trim $line] }
  }
  puts "check $check: FAIL: [join $lines {; }]"
}

proc pass {check text} {
  puts "check $check: pass: $text"
}

# CONSTRAINT MATCHES
# Each name or pattern that an object query of the SDC gives is looked up
# alone, and one that finds nothing is counted, unless the query was made
# with -quiet.
set unmatched {}
proc split_query {arguments} {
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $arguments [incr index]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  return [list $options $patterns]
}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [::checked_COMMAND {*}$args]
    lassign [split_query $args] options patterns
    if {"-quiet" ni $options && "-of_objects" ni $options} {
      foreach pattern $patterns {
        if {[llength [::checked_COMMAND -quiet {*}$options $pattern]] == 0} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    return $result
  }]
}
read_sdc $flow_sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command {}
  rename ::checked_$command ::$command
}
if {[llength $unmatched] > 0} {
  fail sdc_matches "[llength $unmatched] names match nothing: [join $unmatched {; }]"
} else {
  pass sdc_matches "every query of [file tail $flow_sdc] matches"
}
source $platform/setRC.tcl

# UNCONSTRAINED ENDPOINTS
estimate_parasitics -placement
with_output_to_variable setup_text { set setup_clean [check_setup -verbose -unconstrained_endpoints] }
if {!$setup_clean} {
  fail unconstrained [string trim $setup_text]
} else {
  pass unconstrained "check_setup finds no unconstrained endpoint"
}

# MACROS
# Every macro is fixed inside the core, on the manufacturing grid, and clear
# of the others.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macro_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend macro_faults "$name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name lies outside the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
    lappend macro_faults "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend macro_faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[llength $macros] == 0} {
  lappend macro_faults "no macro found"
}
if {[llength $macro_faults] > 0} {
  fail macros "[llength $macro_faults] faults: [join $macro_faults {; }]"
} else {
  pass macros "[llength $macros] macros inside the core, on grid, apart"
}

# A trial legalization shows that the macros leave the cells room in the rows;
# it is not saved.
detailed_placement
with_output_to_variable placement_text { set placement_result [catch {check_placement -verbose} placement_error] }
if {$placement_result} {
  fail placement "$placement_error [string trim $placement_text]"
} else {
  pass placement "check_placement is clean after a trial legalization"
}

# SUPPLIES
set open_pins 0
set examples {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {[llength $examples] < 5} { lappend examples "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
if {$open_pins > 0} {
  fail supply_pins "$open_pins supply pins on no net, such as [join $examples {, }]"
} else {
  pass supply_pins "every supply pin is on a net"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail power_grid "no net $net"
  } elseif {[catch {check_power_grid -net $net} grid_error]} {
    fail power_grid "$net: $grid_error"
  } else {
    pass power_grid "$net is connected"
  }
}

if {[llength $failures] > 0} {
  puts "checks: [llength $failures] failed: [join $failures {, }]"
  exit 1
}
puts "checks: all passed"
