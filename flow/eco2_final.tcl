set with_hold_corner 1
set clock_tree_built 1
source [file join [file dirname [info script]] lib.tcl]

# FINAL LAYOUT
# The spliced DEF is the layout. The database and netlist are written from
# it, and the DEF itself is left as the splice wrote it.
read_def $build/final.def
read_timing
write_db $build/final.odb
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build/final.v

# REPORTS
# The extractor joins wires only at their ends. A branch that it cannot join
# to its net leaves the net's parasitics partial, which the sign-off fails.
extract_for_timing
with_output_to_variable annotation report_parasitic_annotation
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "eco2: no count of partially annotated drivers"
}
if {$partial > 0} {
  report_parasitic_annotation -report_unannotated > $build/reports/final_annotation.rpt
  error "eco2: $partial drivers with partial parasitics, see $build/reports/final_annotation.rpt"
}
puts "eco2: every extracted net is whole"
report_corner_slacks $build/reports/final_slack.rpt
report_checks -path_delay max -scenes [lindex $corners 0] -group_path_count 10 > $build/reports/final_setup.rpt
report_checks -path_delay min -scenes $hold_corner -group_path_count 10 > $build/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.rpt
report_units $build/reports/final_units.rpt
report_flavours $build/reports/final_flavours.rpt

# The new paths: through the spare cells that the fix uses
foreach corner [list [lindex $corners 0] $hold_corner] delay {max min} {
  report_checks -path_delay $delay -scenes $corner -through [get_pins spare_*/Y] -group_path_count 8 \
    > $build/reports/eco2_paths_${delay}.rpt
}
