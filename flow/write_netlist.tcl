source [file join [file dirname [info script]] lib.tcl]

set stage $::env(NETLIST_STAGE)
read_db $build/$stage.odb

# Tap cells have no function and no timing view, so the equivalence check
# could not read them. They are left out of the netlist.
write_verilog -remove_cells $tap_cell $build/$stage.v
