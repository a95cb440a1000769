source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_design pdn

# SCAN FLOPS
swap_scan_flops

# SPARE CELLS
# Placed after the swap, so that no spare flop becomes a scan flop
if {$spare_grid > 0} {
  source [file join [file dirname [info script]] spares.tcl]
  place_spare_cells $spare_grid
}

save_design spare_cells
