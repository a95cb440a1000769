set with_hold_corner 1
set clock_tree_built 1
source [file join [file dirname [info script]] lib.tcl]

load_design route
set block [ord::get_db_block]

# Extraction drops the router's patches, so the routed database is saved as
# it came before anything is extracted. It stands when nothing needs mending.
save_design eco

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_slacks $build/reports/eco_before.rpt
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations before" $setup_wns $hold_wns $electrical]

if {$setup_wns >= 0 && $hold_wns >= $eco_hold_margin && $electrical == 0} {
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
unset_dont_use [get_lib_cells $repair_only]
repair_design
repair_timing -setup -setup_margin 0 -few_cells
set_dont_use [get_lib_cells $repair_only]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
set_dont_use [get_lib_cells $hold_cells]

foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
join_regions
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement
connect_supplies

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} { continue }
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
detailed_route -output_drc $build/reports/eco_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# REPORTS
set violations 0
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
  set violations [$category getMarkerCount]
}
puts "eco: $violations router violations"
connect_supplies
save_design eco

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_slacks $build/reports/eco_after.rpt
report_flavours $build/reports/eco_flavours.rpt
report_units $build/reports/eco_units.rpt
