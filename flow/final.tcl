set with_hold_corner 1
set clock_tree_built 1
source [file join [file dirname [info script]] lib.tcl]

load_design eco_fix

# PIN WINDOWS
# The routing obstructions that kept a reference's pin windows free have
# served their purpose once routing is done.
set obstructions [[ord::get_db_block] getObstructions]
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
if {[llength $obstructions]} { puts "final: [llength $obstructions] routing obstructions removed" }

# FILL
filler_placement $fill_cells
connect_supplies
check_placement

# Tap and fill cells have no function, so the netlist leaves them out.
save_design final
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build/final.v

# REPORTS
# Extraction drops the router's patches, so it comes after the database is
# written.
extract_for_timing
report_corner_slacks $build/reports/final_slack.rpt
report_checks -path_delay max -scenes [lindex $corners 0] -group_path_count 10 > $build/reports/final_setup.rpt
report_checks -path_delay min -scenes $hold_corner -group_path_count 10 > $build/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.rpt
report_units $build/reports/final_units.rpt
report_flavours $build/reports/final_flavours.rpt
