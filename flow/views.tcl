set view_kind $::env(VIEW_KIND)

# A session loads the libraries of one corner alone (FLOW_CORNER). With
# several corners loaded, the fast model would take the slow clock-to-output.
source [file join [file dirname [info script]] lib.tcl]
set view_corner [lindex $corners 0]

set top $::env(DESIGN_TOP)
set views $build/views
file mkdir $views

proc check_written {file} {
  if {![file exists $file] || [file size $file] == 0} {
    error "views: $file is missing or empty"
  }
  puts "views: wrote $file, [file size $file] bytes"
}

# With the tree built, the port delays take a reference pin at the mean
# register arrival, and the clocks are propagated.
proc read_mode {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [get_clocks -filter {is_virtual == false}]
}

# A fresh session reads the abstract and one timing model, and compares
# their signal pins.
if {$view_kind eq "check"} {
  read_lef $views/$top.lef
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL" || ![$master isBlock]} {
    error "views: $top.lef holds no block $top"
  }
  set lef_pins {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} { lappend lef_pins [$term getName] }
  }

  set library ${top}_$view_corner
  read_liberty $views/$library.lib
  if {[llength [get_lib_cells -quiet $library/$top]] == 0} {
    error "views: $library.lib holds no cell $top"
  }
  set lib_pins [lmap pin [get_lib_pins $library/$top/*] { get_name $pin }]
  if {[lsort $lib_pins] ne [lsort $lef_pins]} {
    error "views: the pins of $library.lib differ from those of $top.lef"
  }
  puts "views: $library.lib and $top.lef read back, [llength $lef_pins] signal pins each"
  exit 0
}

read_db $build/final.odb

switch $view_kind {
  lef {
    # Every layer that the block uses is blocked over the whole die, so the
    # parent routes over it on M8 and M9 only.
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    check_written $views/$top.lef
  }

  corner {
    # PARASITICS
    # The kit's rules file holds a single model (DensityModel 0), so each
    # corner gets the same extraction under its own name.
    set spef $views/${top}_$view_corner.spef
    define_process_corner -ext_model_index 0 $view_corner
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    check_written $spef
    read_spef $spef

    # TIMING MODEL
    # The mode's constraints come from a copy without set_driving_cell,
    # because the driver's delay would otherwise go into every input arc.
    # Note that the model leaves out the SDC's derates, the SRAMs' own too,
    # so the parent must apply them.
    read_mode $::env(VIEW_SDC)
    set library $views/${top}_$view_corner.lib
    write_timing_model -library_name ${top}_$view_corner -cell_name $top $library
    check_written $library
  }

  sdc {
    set view_mode $::env(VIEW_MODE)
    read_spef $views/${top}_$view_corner.spef
    read_mode $::env(VIEW_SDC)
    write_sdc $views/${top}_$view_mode.sdc
    check_written $views/${top}_$view_mode.sdc
  }

  default {
    error "views: unknown VIEW_KIND $view_kind"
  }
}
