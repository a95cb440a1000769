source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_verilog $build/synth.v
link_design $::env(DESIGN_TOP)
read_sdc $flow_sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
# Flops are counted at the size of the scan twin that replaces them after the
# floorplan, so the starting utilization includes scan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> cell suffix] &&
      [dict exists $scan_flop_map $cell] && ![scan_excluded [$inst getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_flop_map $cell]$suffix]
    if {$twin ne "NULL"} { set master $twin }
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# Utilization counts cells and macros over the core. The core is snapped to
# whole sites and rows, and the margin to whole rows.
set site_master NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} { set site_master $found }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]

# A grade that drops into a parent built for another release keeps that
# release's die (fixed_die, width and height in um) in place of the one that
# its own cell area would give.
if {[info exists fixed_die]} {
  lassign $fixed_die fixed_width fixed_height
  set core_width [expr {round(($fixed_width - 2 * $core_margin) / $site_width) * $site_width}]
  set core_height [expr {round(($fixed_height - 2 * $core_margin) / $row_height) * $row_height}]
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_width [expr {round(sqrt($aspect * $core_area) / $site_width) * $site_width}]
  set core_height [expr {round($core_width / $aspect / $row_height) * $row_height}]
}
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

# MACRO GROUPS
# Banks hold the words of one record, in word order. The word index is the
# last number in the instance name.
proc word_index {name} {
  set numbers [regexp -all -inline {[0-9]+} $name]
  return [lindex $numbers end]
}

proc sort_by_word {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [word_index [$inst getName]] $inst]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

set banks [dict create 0 {} 1 {} 2 {}]
set decisions {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master_name eq $decision_macro} {
    lappend decisions $inst
  } elseif {$master_name eq $record_macro} {
    if {![regexp $bank_regexp $name -> bank] || ![dict exists $banks $bank]} {
      error "floorplan: $name belongs to no record bank"
    }
    dict lappend banks $bank $inst
  }
}
foreach bank {0 1 2} {
  dict set banks $bank [sort_by_word [dict get $banks $bank]]
}
set decisions [sort_by_word $decisions]
foreach bank {0 1 2} {
  if {[llength [dict get $banks $bank]] != 7} {
    error "floorplan: bank $bank has [llength [dict get $banks $bank]] macros, not 7"
  }
}
if {[llength $decisions] != 3} {
  error "floorplan: [llength $decisions] decision macros, not 3"
}

set record_master [[ord::get_db] findMaster $record_macro]
set decision_master [[ord::get_db] findMaster $decision_macro]
set macro_width [expr {[$record_master getWidth] / double($dbu)}]
set record_height [expr {[$record_master getHeight] / double($dbu)}]
set decision_height [expr {[$decision_master getHeight] / double($dbu)}]

# Macro pins are on M4, so each macro is moved by less than a track pitch
# (down, or up from the core's lower edge) until its pins sit on the M4
# tracks, and its x is put on the site grid.
proc place_sram {inst x y orient} {
  global dbu site_width core_lx
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set shapes [[$master findMTerm clk] getMPins]
  set box [lindex [[lindex $shapes 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set local_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$orient eq "MX" || $orient eq "R180"} {
    set local_y [expr {[$master getHeight] - $local_y}]
  }
  lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridPatternY 0] origin count step
  set target [expr {round($y * $dbu)}]
  set offset [expr {($target + $local_y - $origin) % $step}]
  if {$target == [[$block getCoreArea] yMin]} {
    set snapped [expr {$offset == 0 ? $target : $target + $step - $offset}]
  } else {
    set snapped [expr {$target - $offset}]
  }
  set site [expr {round($site_width * $dbu)}]
  set column [expr {round($core_lx * $dbu) + round(($x - $core_lx) * $dbu / double($site)) * $site}]
  place_macro -macro_name [$inst getName] -location [list [expr {$column / double($dbu)}] [expr {$snapped / double($dbu)}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# REGIONS
# Cells that must stay near their macros or pins are held in regions. The
# placer keeps other cells out of a region, so each is sized for its own
# cells at a low density.
set region_density 0.35

proc cells_under {prefixes} {
  global dbu
  set members {}
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} { continue }
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
        lappend members $inst
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        break
      }
    }
  }
  return [list $members $area]
}

proc add_region {name members x_low y_low x_high y_high} {
  global dbu
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
  set group [odb::dbGroup_create $region "${name}_cells"]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: region %s %.1f x %.1f um holds %d cells" $name \
    [expr {$x_high - $x_low}] [expr {$y_high - $y_low}] [llength $members]]
}

# A bank's own cells are those under the longest path that its macros share
proc bank_prefix {bank} {
  global banks
  set names [lmap inst [dict get $banks $bank] { $inst getName }]
  set prefix [lindex $names 0]
  foreach name $names {
    while {![string equal -length [string length $prefix] $prefix $name]} {
      set prefix [string range $prefix 0 end-1]
    }
  }
  return [string range $prefix 0 [string last . $prefix]]
}

# ARRANGEMENT
# The macros and regions of the wide outline, or of the tall one
# (flow/floorplan_tall.tcl) where floorplan_arrangement says so.
if {$floorplan_arrangement eq "tall"} {
  source [file join [file dirname [info script]] floorplan_tall.tcl]
} else {
  # CHANNELS
  # The south row holds banks 0 and 2 in pairs whose pins face a shared channel
  # (3 channels and 3 back-to-back gaps a bank). What width is left over after
  # the macros, the center gap and the back-to-back gaps is shared by the six
  # channels.
  set channel [expr {($core_width - 14 * $macro_width - $center_gap_south - 6 * $back_gap) / 6.0}]
  set channel [expr {floor($channel / $site_width) * $site_width}]
  if {$channel < $min_channel} {
    error "floorplan: channels of [format %.2f $channel] um, under $min_channel um"
  }

  # The pins of an unmirrored macro are on its west edge and its clock pin at
  # the top. Pairs alternate MY (pins east) and R0 (pins west) on the south row,
  # R180 and MX on the north row, so clock pins point to the middle band.
  proc place_row {insts x_start y west_orient east_orient step_gap} {
    global macro_width channel back_gap
    set x $x_start
    set index 0
    foreach inst $insts {
      set orient [expr {$index % 2 == 0 ? $west_orient : $east_orient}]
      place_sram $inst $x $y $orient
      set gap [expr {$index % 2 == 0 ? $channel : $back_gap}]
      set x [expr {$x + $step_gap * ($macro_width + $gap)}]
      incr index
    }
  }

  # SOUTH ROW
  # Bank 0 runs east from the west edge, and bank 2 west from the east edge, so
  # the last macro of each faces the center gap.
  set south_y $core_ly
  place_row [dict get $banks 0] $core_lx $south_y MY R0 1
  place_row [dict get $banks 2] [expr {$core_ux - $macro_width}] $south_y R0 MY -1

  # NORTH ROW
  set north_y [expr {$core_uy - $record_height}]
  place_row [dict get $banks 1] $core_lx $north_y R180 MX 1

  # Decision macros at the east end: the first faces the register file, the
  # other two share a channel.
  set decision_y [expr {$core_uy - $decision_height}]
  set x [expr {$core_ux - $macro_width}]
  place_sram [lindex $decisions 2] $x $decision_y MX
  set x [expr {$x - $channel - $macro_width}]
  place_sram [lindex $decisions 1] $x $decision_y R180
  set x [expr {$x - $back_gap - $macro_width}]
  place_sram [lindex $decisions 0] $x $decision_y MX

  # Center gaps between the banks, for the pins
  set south_gap_lx [expr {$core_lx + 7 * $macro_width + 3 * $channel + 3 * $back_gap}]
  set south_gap_ux [expr {$core_ux - 7 * $macro_width - 3 * $channel - 3 * $back_gap}]
  set north_gap_lx [expr {$core_lx + 7 * $macro_width + 3 * $channel + 3 * $back_gap}]
  set north_gap_ux $x

  set band_low [expr {$core_ly + $record_height + $macro_halo}]
  set band_high [expr {$core_uy - $record_height - $macro_halo}]


  # Receive side: DDR capture and the capture FIFO across the middle band at
  # the west edge, beside the receive pins, so the lanes and the rx tree stay
  # short.
  lassign [cells_under $receive_prefixes] members area
  set width [expr {ceil($area / $region_density / ($band_high - $band_low) / $site_width) * $site_width}]
  add_region receive $members $core_lx $band_low [expr {$core_lx + $width}] $band_high

  # Record banks: macro input registers, read mux and read register in a strip
  # of the middle band along the bank's macros, where its channels open, so the
  # macro wires stay short and clear of the center gaps.
  foreach {bank side} {0 south 2 south 1 north} {
    lassign [cells_under [list [bank_prefix $bank]]] members area
    set x_low ""
    set x_high ""
    foreach inst [dict get $banks $bank] {
      set box [$inst getBBox]
      if {$x_low eq "" || [$box xMin] < $x_low} { set x_low [$box xMin] }
      if {$x_high eq "" || [$box xMax] > $x_high} { set x_high [$box xMax] }
    }
    set x_low [expr {max($x_low / double($dbu), $core_lx + $width)}]
    set x_high [expr {$x_high / double($dbu)}]
    set height [expr {ceil($area / $region_density / ($x_high - $x_low) / $row_height) * $row_height}]
    if {$side eq "south"} {
      add_region bank${bank} $members $x_low $band_low $x_high [expr {$band_low + $height}]
    } else {
      add_region bank${bank} $members $x_low [expr {$band_high - $height}] $x_high $band_high
    }
  }
}

# ROWS AND TAPS
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $row_min_width

# CHANNEL BLOCKAGES
# Row pieces between macros narrower than the tap limit are cut, and the
# placer is kept out of those gaps too, so they carry only the macro pins'
# wires.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set blocked 0
foreach inst $macros {
  set box [$inst getBBox]
  set nearest ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      if {$nearest eq "" || [$other_box xMin] < [[$nearest getBBox] xMin]} { set nearest $other }
    }
  }
  if {$nearest eq ""} { continue }
  set other_box [$nearest getBBox]
  set gap [expr {([$other_box xMin] - [$box xMax]) / double($dbu)}]
  if {$gap < $row_min_width + 2 * $macro_halo} {
    set low [expr {max([$box yMin], [$other_box yMin]) / double($dbu)}]
    set high [expr {min([$box yMax], [$other_box yMax]) / double($dbu)}]
    create_blockage -region [list [expr {[$box xMax] / double($dbu)}] $low [expr {[$other_box xMin] / double($dbu)}] $high]
    incr blocked
  }
}
puts "floorplan: $blocked gaps between macros blocked"

# PINS, CLOCK ROOTS, SCAN FLOPS AND SPARE CELLS
# The tall arrangement places these in stages of their own (flow/pins.tcl
# and flow/spare_cells.tcl).
if {$floorplan_arrangement ne "tall"} {
  # PINS
  # Each interface sits on the edge of the units behind it: receive west, AHB
  # north between bank 1 and the decision macros, decoder east, core and test
  # south between banks 0 and 2.
  set band_ly [expr {$core_ly + $record_height}]
  set band_uy [expr {$core_uy - $record_height}]
  set pin_groups [list \
    receive [get_ports rx_*]                         left:[format %.3f-%.3f $band_ly $band_uy] \
    ahb     [concat [get_ports h*] [get_ports irq]]  top:[format %.3f-%.3f $north_gap_lx $north_gap_ux] \
    decoder [get_ports dec_*]                        right:[format %.3f-%.3f $band_ly $band_uy] \
    test    [get_ports {core_* scan_* test_mode}]    bottom:[format %.3f-%.3f $south_gap_lx $south_gap_ux]]

  set placed_ports 0
  foreach {group ports region} $pin_groups {
    set_io_pin_constraint -pin_names $ports -region $region
    incr placed_ports [llength $ports]
  }
  set all_ports [llength [all_inputs]]
  incr all_ports [llength [all_outputs]]
  if {$placed_ports != $all_ports} {
    error "floorplan: $placed_ports of $all_ports ports belong to a pin group"
  }

  # A grade takes every signal pin of the release that it replaces as it was
  # drawn there (pin_reference, that release's final DEF): layer, box and
  # status, so that the pins and their order stay those of the parent's view.
  proc place_reference_pins {def} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set channel [open $def]
    set text [read $channel]
    close $channel
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units]} {
      error "floorplan: no units in $def"
    }
    set scale [expr {[$block getDbUnitsPerMicron] / double($def_units)}]
    set start [string first "\nPINS " $text]
    set end [string first "\nEND PINS" $text]
    if {$start < 0 || $end < $start} {
      error "floorplan: no PINS section in $def"
    }
    set placed 0
    foreach entry [split [string range $text $start $end] ";"] {
      if {![regexp {^\s*- (\S+) \+ NET} $entry -> name]} { continue }
      if {[regexp {USE (POWER|GROUND)} $entry]} { continue }
      if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1] ||
          ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} $entry -> status x y]} {
        error "floorplan: pin $name of $def is not one placed box in orientation N"
      }
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "floorplan: pin $name of $def is no port of the design"
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer] \
        [expr {round(($x + $x0) * $scale)}] [expr {round(($y + $y0) * $scale)}] \
        [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}]
      $bpin setPlacementStatus $status
      incr placed
    }
    set signal_ports 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} { continue }
      incr signal_ports
      if {[llength [$bterm getBPins]] != 1} {
        error "floorplan: port [$bterm getName] has [llength [$bterm getBPins]] pins after $def"
      }
    }
    if {$placed != $signal_ports} {
      error "floorplan: $placed pins in $def for $signal_ports signal ports"
    }
    puts "floorplan: $placed pins placed as in $def"
  }

  if {[info exists pin_reference]} {
    place_reference_pins $pin_reference
  } else {
    place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v
  }

  # CLOCK ROOTS
  # The core mux and root gate sit at the die center, and the receive and AHB
  # muxes next to their clock pins, so each tree starts from a known trunk.
  set inset 3.0
  set center_x [expr {($core_lx + $core_ux) / 2}]
  set center_y [expr {($core_ly + $core_uy) / 2}]
  fix_cell_at $core_clock_mux $center_x [expr {$center_y - $inset}]
  fix_cell_at $core_root_gate $center_x $center_y
  lassign [pin_location rx_clk] pin_x pin_y
  fix_cell_at $rx_clock_mux [expr {$core_lx + $inset}] $pin_y
  fix_cell_at $rx_root_gate [expr {$core_lx + 2 * $inset}] $pin_y
  lassign [pin_location hclk] pin_x pin_y
  fix_cell_at $host_clock_mux $pin_x [expr {$core_uy - $inset}]

  # UNIT COUNTS
  report_units $build/reports/synth_units.rpt

  # SCAN FLOPS
  swap_scan_flops

  # SPARE CELLS
  # Placed after the swap, so that no spare flop becomes a scan flop
  if {$spare_grid > 0} {
    source [file join [file dirname [info script]] spares.tcl]
    place_spare_cells $spare_grid
  }
} else {
  report_units $build/reports/synth_units.rpt
}

# REPORT
set report [open $build/reports/floorplan.rpt w]
puts $report [format "cell area        %10.1f um2" $cell_area]
puts $report [format "macro area       %10.1f um2" $macro_area]
puts $report [format "core             %10.3f x %.3f um" $core_width $core_height]
puts $report [format "die              %10.3f x %.3f um" $die_ux $die_uy]
puts $report [format "utilization      %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
if {$floorplan_arrangement eq "tall"} {
  foreach line $arrangement_report {
    puts $report $line
  }
} else {
  puts $report [format "channel          %10.3f um" $channel]
  puts $report [format "south center gap %10.3f to %.3f um" $south_gap_lx $south_gap_ux]
  puts $report [format "north center gap %10.3f to %.3f um" $north_gap_lx $north_gap_ux]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-60s %-5s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
close $report

save_design floorplan
