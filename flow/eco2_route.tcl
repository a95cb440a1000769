source [file join [file dirname [info script]] lib.tcl]

# SCRATCH ROUTE
# Every net but the changed ones stands in scratch.def as special wiring, so
# the router moves nothing else. The changed nets keep their wiring and gain
# branches, on M1 to M4 alone.
set folder $::env(ECO2_FOLDER)
read_def $folder/scratch.def
set_routing_layers -signal M1-M4

global_route -congestion_report_file $folder/congestion.rpt -verbose
detailed_route -output_drc $folder/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M4 -verbose 1
write_def $folder/routed.def

# The router's own check of the changed nets. The held special wiring is not
# its concern, and a branch always touches its own net's held copy, which it
# reads as a short.
set changed {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} { lappend changed [$net getName] }
}
set violations 0
set category [[ord::get_db_block] findMarkerCategory DRC]
if {$category ne "NULL"} {
  foreach marker [$category getAllMarkers] {
    set names {}
    foreach source [$marker getSources] {
      if {![catch {$source getName} name]} { lappend names $name }
    }
    if {[llength $names] == 2 && [lindex $names 0] eq "[lindex $names 1]__branch" ||
        [llength $names] == 2 && [lindex $names 1] eq "[lindex $names 0]__branch"} { continue }
    foreach name $names {
      if {$name in $changed} { incr violations; break }
    }
  }
}
puts "eco2: [llength $changed] nets routed, $violations router violations on them"
