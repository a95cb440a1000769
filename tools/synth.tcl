# Read by gatesyn as a script. Every input comes from tools.mk through the
# environment, so the same script serves the project build and scratch runs.

set top       $::env(DESIGN_TOP)
set out       $::env(SYNTH_DIR)
set threads   $::env(THREADS)

set_thread_count $threads

# LIBRARIES
# The first file sets the time unit, so the kit's cells (ps) come before the
# SRAM views (ns).
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Keep every register of the text, constant and equal ones included, so that
# the netlist pairs with the RTL by name for the equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# Logic is optimized across module borders and then grouped back into its
# modules, so that every cell of the flat netlist carries its unit's path.
set_keep_hierarchy -all -across

# DESIGN
foreach dir $::env(RTL_INCLUDES) {
  read_rtl -include $dir
}
read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# CLOCK CELLS
# A root gate that the RTL always enables would be folded away, so every
# instantiated clock gate and clock mux cell is held as written.
set clock_cells [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set mux_cells [get_cells -quiet -hierarchical $::env(CLOCK_MUX_CELLS)]
if {[llength $clock_cells] + [llength $mux_cells] > 0} {
  set_dont_touch [concat $clock_cells $mux_cells]
}
puts "synthesis: [llength $clock_cells] clock gates and [llength $mux_cells] clock mux cells held"

# BUILD
file delete -force $out/stages
synthesize -stages $out/stages

write_netlist -flat -paths $out/synth.v
report_cell_usage > $out/reports/synth_cells.rpt
report_design_area > $out/reports/synth_area.rpt
report_checks -path_count 20 > $out/reports/synth_timing.rpt
report_wns > $out/reports/synth_wns.rpt
report_tns >> $out/reports/synth_wns.rpt
