source [file join [file dirname [info script]] lib.tcl]

load_design floorplan

# SUPPLY NETS
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 straps are the block's supply pins. M5 runs upright over everything, M6
# across, and the rails join M5 directly.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.224 -pitch $m7_pitch -offset 1.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# SRAM GRID
# The macros' supply pins run across them on M4, and M5 straps over each macro
# pick them up and join the M6 straps of the core grid.
define_pdn_grid -name sram -macro -cells [list $record_macro $decision_macro] \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo] -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_design pdn
