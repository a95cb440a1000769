set eco_from eco
set eco_to eco_fix
set eco_last 1
source [file join [file dirname [info script]] eco.tcl]
