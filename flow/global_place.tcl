source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_design pdn

# FIRST PLACEMENT
# scan_en is held until the chains are known, so that the placer does not
# buffer it by fanout alone.
[scan_enable_net] setDoNotTouch 1
global_placement -timing_driven -density $place_density

# SCAN
stitch_scan_chains $build/reports/scan_chains.tsv
build_scan_enable_tree $build/reports/scan_chains.tsv
join_regions

# SECOND PLACEMENT
# Lockup latches and scan_en buffers start where they were made and are
# spread with the rest. An incremental placement keeps the scan_en tree.
global_placement -timing_driven -incremental -density $place_density

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 > $build/reports/global_place_setup.rpt
report_worst_slack -max > $build/reports/global_place_wns.rpt
report_tns >> $build/reports/global_place_wns.rpt

connect_supplies
save_design global_place
