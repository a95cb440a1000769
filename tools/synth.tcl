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

write_netlist -flat -paths $out/synth_elements.v

# REGISTER NAMES
# The sign-off RTL reader folds the last unpacked dimension of these arrays
# into the bit index with element 0 at the top (accumulator[r][j][b] becomes
# accumulator[r][16 * (9 - j) + b]), and it names the coefficient registers
# after the top-level coef_init that they drive. Synthesis names them by
# element and has no rename command, so the written netlist is edited.
set arrays {
  u_adapt.accumulator      {3 10}  16
  u_adapt.copy0            {3 10}  10
  u_adapt.copy1            {3 10}  10
  u_adapt.delta            {3 10}  8
  u_equalizer.window       {3 18}  6
  u_equalizer.record_sum0  {3}     19
  u_equalizer.record_sum1  {3}     19
}
set coef_count 30
set coef_width 16

set file [open $out/synth_elements.v]
set text [read $file]
close $file

set edits {}
set index {\[(\d+)\]}
foreach {array dims width} $arrays {
  set pattern "\\\\[string map {. \\.} $array][string repeat $index [expr {[llength $dims] + 1}]](?=\\\$)"
  set elements [lindex $dims end]
  set expected $width
  foreach size $dims { set expected [expr {$expected * $size}] }
  set groups [expr {[llength $dims] + 2}]
  set matches [regexp -all -inline -indices $pattern $text]
  set found 0
  for {set first 0} {$first < [llength $matches]} {incr first $groups} {
    set match [lrange $matches $first [expr {$first + $groups - 1}]]
    set values {}
    foreach group [lrange $match 1 end] { lappend values [string range $text {*}$group] }
    set lead [lrange $values 0 end-2]
    lassign [lrange $values end-1 end] element bit
    if {$element >= $elements || $bit >= $width} {
      error "register names: [string range $text {*}[lindex $match 0]] is outside $dims x $width"
    }
    set name "\\$array"
    foreach value $lead { append name "\[$value\]" }
    append name "\[[expr {($elements - 1 - $element) * $width + $bit}]\]"
    lappend edits [list {*}[lindex $match 0] $name]
    incr found
  }
  if {$found != $expected} {
    error "register names: $found register bits of $array in the netlist, $expected expected"
  }
}

set found 0
foreach {match coef bit} [regexp -all -inline -indices {\\u_regs\.g_coef\[(\d+)\]\.coef_value\[(\d+)\](?=\$)} $text] {
  set name "\\coef_init\[[expr {$coef_width * [string range $text {*}$coef] + [string range $text {*}$bit]}]\]"
  lappend edits [list {*}$match $name]
  incr found
}
if {$found != $coef_count * $coef_width} {
  error "register names: $found coefficient register bits in the netlist, [expr {$coef_count * $coef_width}] expected"
}

set renamed {}
set names "netlist\tsource\n"
set from 0
foreach edit [lsort -integer -index 0 $edits] {
  lassign $edit start end name
  append renamed [string range $text $from [expr {$start - 1}]] $name
  append names [string range $name 1 end] \t [string range $text [expr {$start + 1}] $end] \n
  set from [expr {$end + 1}]
}
append renamed [string range $text $from end]
set file [open $out/synth.v w]
puts -nonewline $file $renamed
close $file
file delete $out/synth_elements.v

# The equivalence check gives the element names back to its copy of the
# netlist, so that the registers pair with the stages of this run.
set file [open $out/register_names.tsv w]
puts -nonewline $file $names
close $file
puts "synthesis: [llength $edits] register bits renamed as the RTL reader names them"

report_cell_usage > $out/reports/synth_cells.rpt
report_design_area > $out/reports/synth_area.rpt
report_checks -path_count 20 > $out/reports/synth_timing.rpt
report_wns > $out/reports/synth_wns.rpt
report_tns >> $out/reports/synth_wns.rpt
