set with_hold_corner 1
set clock_tree_built 1
source [file join [file dirname [info script]] lib.tcl]

# The first round mends the routed database to the hold margin. A new delay
# cell has no wire until it is routed, so a weak one on a long net shows its
# slew only once extracted, and a second round (flow/eco_fix.tcl) mends what
# the first one broke, to the same margin, and fails if anything is left.
foreach {name value} [list eco_from route eco_to eco eco_margin $eco_hold_margin eco_last 0] {
  if {![info exists $name]} { set $name $value }
}
load_design $eco_from
set block [ord::get_db_block]

if {$eco_macro_hold_uncertainty > 0} {
  set macro_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_clock_pins [$inst getName]/clk }
  }
  set_clock_uncertainty -hold $eco_macro_hold_uncertainty [get_pins $macro_clock_pins]
}

# Extraction drops the router's patches, so the database is saved as it came
# before anything is extracted. It stands when nothing needs mending.
save_design $eco_to

# TIMING ON EXTRACTED WIRES
extract_for_timing
report_corner_slacks $build/reports/${eco_to}_before.rpt
puts "eco: worst hold before by class: [report_hold_classes $build/reports/${eco_to}_hold_classes_before.rpt]"
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations before" $setup_wns $hold_wns $electrical]

if {$setup_wns >= 0 && $hold_wns >= $eco_margin && $electrical == 0} {
  puts "eco: nothing to mend, the routed database passes unchanged"
  exit 0
}

# REPAIR
# Cells that stay where they are keep their wires. New and resized cells are
# placed around them, and only the nets of cells that changed are routed
# again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
# Sign-off read slew up to 4% above this extraction, so slew and capacitance
# are repaired with a margin.
unset_dont_use [get_lib_cells $repair_only]
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
repair_timing -setup -setup_margin $eco_setup_margin -few_cells
set_dont_use [get_lib_cells $repair_only]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $eco_margin -setup_margin $hold_setup_margin -hold_missed_only
set_dont_use [get_lib_cells $hold_cells]

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { continue }
  if {$eco_keep_status && [$inst getPlacementStatus] ne "PLACED"} { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
join_regions
detailed_placement
if {$eco_keep_status} {
  foreach inst $locked { $inst setPlacementStatus PLACED }
} else {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
}
check_placement
connect_supplies

# A cell that only changed its threshold flavour in place keeps its pins, so
# its wires stand. Routing such a net again moved the branches of a macro
# bus and took 6 ps of hold from a macro that no repair had touched.
proc same_footprint {old new} {
  regsub {_ASAP7_75t_(L|SL|R)$} [lindex $old 1] {} old_cell
  regsub {_ASAP7_75t_(L|SL|R)$} [lindex $new 1] {} new_cell
  expr {[lindex $old 0] eq [lindex $new 0] && $old_cell eq $new_cell}
}

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [same_footprint [dict get $before $name] $now]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/${eco_to}_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# REPORTS
set violations 0
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
  set violations [$category getMarkerCount]
}
puts "eco: $violations router violations"
connect_supplies
save_design $eco_to

extract_for_timing
report_corner_slacks $build/reports/${eco_to}_after.rpt
puts "eco: worst hold after by class: [report_hold_classes $build/reports/${eco_to}_hold_classes_after.rpt]"
report_flavours $build/reports/${eco_to}_flavours.rpt
report_units $build/reports/${eco_to}_units.rpt
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations after" $setup_wns $hold_wns $electrical]
if {$eco_last && ($setup_wns < 0 || $hold_wns < $eco_hold_goal || $electrical > 0 || $violations > 0)} {
  error [format "eco: the database still misses setup, hold (goal %.1f ps), slew or capacitance, or has router violations" $eco_hold_goal]
}
