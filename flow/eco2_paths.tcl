set clock_tree_built 1
source [file join [file dirname [info script]] lib.tcl]

# NEW PATHS
# Worst setup and hold through the spare cells that metal fix B1 uses, in one
# mode at one corner, on the views' extracted parasitics.
set corner [lindex $corners 0]
read_db $build/final.odb
read_timing
read_spef $build/views/${::env(DESIGN_TOP)}_${corner}.spef
set outputs {}
foreach name $eco_spares_used { lappend outputs [get_pins $name/Y] }
foreach delay {max min} check {setup hold} {
  set paths [find_timing_paths -path_delay $delay -through $outputs -group_path_count 1]
  if {[llength $paths] == 0} { error "eco2: no $check path through the used spares" }
  set path [lindex $paths 0]
  puts [format "eco2 paths: %s at %s, %s %.1f ps, %s to %s" $::env(ECO2_MODE) $corner $check \
    [expr {[$path slack] * 1e12}] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
