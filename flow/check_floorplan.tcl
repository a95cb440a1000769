source [file join [file dirname [info script]] lib.tcl]

set stage $::env(CHECK_STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {rule faults text} {
  global failures
  if {[llength $faults] > 0} {
    incr failures
    puts "floorplan $rule: FAIL: [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
  } else {
    puts "floorplan $rule: pass: $text"
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_mid_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set die_mid_y [expr {([$die yMin] + [$die yMax]) / 2.0}]

# OUTLINE
# The wide outline is judged by its core's aspect, the tall slot by its die,
# which fixed_die sets.
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set faults {}
if {$floorplan_arrangement eq "tall"} {
  set slot_ratio {1.57 1.63}
  set slot_area 76000.0
  lassign $slot_ratio lowest highest
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  set ratio [expr {$die_height / $die_width}]
  set die_area [expr {$die_width * $die_height}]
  if {$ratio < $lowest || $ratio > $highest} {
    lappend faults [format "die %.3f x %.3f um is %.3f times as high as wide, not %.2f to %.2f" \
      $die_width $die_height $ratio $lowest $highest]
  }
  if {$die_area > $slot_area} {
    lappend faults [format "die area %.0f um2 is over %.0f um2" $die_area $slot_area]
  }
  verdict outline $faults [format "die %.3f x %.3f um, %.3f times as high as wide, %.0f um2" \
    $die_width $die_height $ratio $die_area]
} else {
  set ratio [expr {$core_width / $core_height}]
  if {abs($ratio - $aspect) > 0.02} {
    lappend faults [format "core %.1f x %.1f um is %.3f:1, not %.2f:1" $core_width $core_height $ratio $aspect]
  }
  verdict outline $faults [format "core %.1f x %.1f um, %.3f:1" $core_width $core_height $ratio]
}

# UTILIZATION
# Starting utilization counts cells and macros over the core in the
# floorplan database, before the flow adds taps, buffers or repair cells.
# The tall arrangement's pins stage adds no cells, and its checks start
# there.
if {$stage eq "floorplan" || ($floorplan_arrangement eq "tall" && $stage eq "pins")} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} { continue }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  set faults {}
  if {[info exists fixed_die]} {
    # A grade keeps the die of the release that it replaces, and its
    # utilization follows from that die.
    lassign $fixed_die fixed_width fixed_height
    set die_width [microns [$die dx]]
    set die_height [microns [$die dy]]
    if {abs($die_width - $fixed_width) > 0.0005 || abs($die_height - $fixed_height) > 0.0005} {
      lappend faults [format "die %.3f x %.3f um against the fixed %.3f x %.3f um" $die_width $die_height $fixed_width $fixed_height]
    }
    verdict utilization $faults [format "%.1f %% on the fixed die %.3f x %.3f um (cells %.0f um2, macros %.0f um2)" \
      $start_utilization $fixed_width $fixed_height $cell_area $macro_area]
  } else {
    if {abs($start_utilization - 100.0 * $utilization) > 1.0} {
      lappend faults [format "%.1f %% against %.0f %%" $start_utilization [expr {100.0 * $utilization}]]
    }
    verdict utilization $faults [format "%.1f %% (cells %.0f um2, macros %.0f um2)" $start_utilization $cell_area $macro_area]
  }
}

# BAND
# The widest gap in x between macro columns
if {$floorplan_arrangement eq "tall"} {
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
  }
  set band_lx ""
  set band_ux ""
  set reach ""
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$reach ne "" && $low > $reach && ($band_lx eq "" || $low - $reach > $band_ux - $band_lx)} {
      set band_lx $reach
      set band_ux $low
    }
    set reach [expr {$reach eq "" ? $high : max($reach, $high)}]
  }
  set band_text [expr {$band_lx eq "" ? "no band" : [format "the band %.3f to %.3f um" [microns $band_lx] [microns $band_ux]]}]

  # Receive and decoder pins start from the die's centre line, and the core
  # root gate stands by the band's centre line and mid-height, each to
  # within this many um.
  set middle_reach 3.0
}

# PIN SIDES
if {$floorplan_arrangement eq "tall"} {
  set sides {
    south {rx_*}
    north {dec_*}
    west  {h* irq}
    east  {core_clk core_rst_n scan_clk scan_en test_mode {scan_in\[*\]} {scan_out\[*\]}}
  }
} else {
  set sides {
    west  {rx_*}
    north {h* irq}
    east  {dec_*}
    south {core_clk core_rst_n scan_* test_mode}
  }
}
proc pin_side {bterm} {
  global die
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} { return none }
  set box [$pin getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set faults {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} { set wanted $side }
    }
  }
  set found [pin_side $bterm]
  incr counted
  if {$wanted eq ""} {
    lappend faults "$name has no side in the plan"
  } elseif {$found ne $wanted} {
    lappend faults "$name on the $found edge, not $wanted"
  }
}
if {$floorplan_arrangement eq "tall"} {
  # Receive and decoder over the band, from the centre line
  set group_spans {}
  foreach pattern {rx_* dec_*} {
    set low ""
    set high ""
    foreach bterm [$block getBTerms] {
      set pin [lindex [$bterm getBPins] 0]
      if {![string match $pattern [$bterm getName]] || $pin eq ""} { continue }
      set box [$pin getBBox]
      if {$band_lx eq "" || [$box xMin] < $band_lx || [$box xMax] > $band_ux} {
        lappend faults [format "%s at %.3f um is not over %s" [$bterm getName] [microns [$box xMin]] $band_text]
      }
      if {$low eq "" || [$box xMin] < $low} { set low [$box xMin] }
      if {$high eq "" || [$box xMax] > $high} { set high [$box xMax] }
    }
    if {$low eq ""} {
      lappend faults "no $pattern pin is placed"
      continue
    }
    set offset [microns [expr {$low - $die_mid_x}]]
    if {abs($offset) > $middle_reach} {
      lappend faults [format "%s pins start at %.3f um, %.3f um from the centre line at %.3f um" \
        $pattern [microns $low] $offset [microns $die_mid_x]]
    }
    lappend group_spans [format "%s %.3f to %.3f um" $pattern [microns $low] [microns $high]]
  }

  # core_clk at mid-height
  set clock_offset ""
  set pin [lindex [[$block findBTerm core_clk] getBPins] 0]
  if {$pin eq ""} {
    lappend faults "core_clk has no pin"
  } else {
    set box [$pin getBBox]
    set clock_offset [microns [expr {([$box yMin] + [$box yMax]) / 2.0 - $die_mid_y}]]
    if {abs($clock_offset) > 1.0} {
      lappend faults [format "core_clk is %.3f um from mid-height at %.3f um" $clock_offset [microns $die_mid_y]]
    }
  }
  verdict pin_sides $faults [format "%d signal pins on their planned edges, %s, over %s and within %.1f um of the centre line at %.3f um, core_clk %.3f um from mid-height" \
    $counted [join $group_spans " and "] $band_text $middle_reach [microns $die_mid_x] [expr {$clock_offset eq "" ? 0.0 : $clock_offset}]]
} else {
  verdict pin_sides $faults "$counted signal pins on their planned edges"
}

# MACRO ORIENTATION
# Every macro's clock pin must point to the middle band, and its signal pins
# must face a channel at least min_channel wide, not another macro's back. A
# macro on the core edge with its pins toward the edge counts as open. The
# tall arrangement's columns have a rule of their own.
set faults {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
proc pin_center {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
if {$floorplan_arrangement eq "tall"} {
  # Upright columns
  # Each macro stands upright with its clock pin toward mid-height and its
  # signal pins on a channel of at least tall_channel or on the band. Its
  # back may stand on the core edge or on another macro's back across
  # back_gap.
  proc side_gap {inst side} {
    global macros core
    set box [$inst getBBox]
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {$side eq "west"} {
      set gap [expr {[$box xMin] - [$core xMin]}]
    } else {
      set gap [expr {[$core xMax] - [$box xMax]}]
    }
    set neighbour ""
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} { continue }
      set other_x [expr {([$other_box xMin] + [$other_box xMax]) / 2.0}]
      if {$side eq "west" && $other_x < $middle_x && [$box xMin] - [$other_box xMax] < $gap} {
        set gap [expr {[$box xMin] - [$other_box xMax]}]
        set neighbour $other
      }
      if {$side eq "east" && $other_x > $middle_x && [$other_box xMin] - [$box xMax] < $gap} {
        set gap [expr {[$other_box xMin] - [$box xMax]}]
        set neighbour $other
      }
    }
    return [list $gap $neighbour]
  }
  set channel_gap [expr {round($tall_channel * $dbu)}]
  set back_space [expr {round($back_gap * $dbu)}]
  set narrowest ""
  set closest ""
  foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} {
      lappend faults "$name is turned $orient, not upright"
      continue
    }
    set box [$inst getBBox]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lassign [pin_center $inst clk] clock_x clock_y
    if {($middle_y < $die_mid_y && $clock_y < $middle_y) || ($middle_y > $die_mid_y && $clock_y > $middle_y)} {
      lappend faults "$name ($orient) has its clock pin away from mid-height"
    }
    lassign [pin_center $inst we_in] pin_x pin_y
    set front [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
    set back [expr {$front eq "west" ? "east" : "west"}]
    lassign [side_gap $inst $front] gap neighbour
    if {$gap < $channel_gap} {
      lappend faults [format "%s (%s) has its pins on a %.3f um gap" $name $orient [microns $gap]]
    }
    if {$narrowest eq "" || $gap < $narrowest} { set narrowest $gap }
    lassign [side_gap $inst $back] gap neighbour
    if {$neighbour ne "" && $gap < $back_space} {
      lappend faults [format "%s (%s) stands %.3f um from %s at its back" $name $orient [microns $gap] [$neighbour getName]]
    }
    if {$neighbour ne "" && $gap < $channel_gap && ($closest eq "" || $gap < $closest)} { set closest $gap }
  }
  if {$narrowest eq ""} {
    lappend faults "no upright macro"
    set narrowest 0
  }
  set backs [expr {$closest eq "" ? "no macros back to back" : [format "backs %.3f um apart or more" [microns $closest]]}]
  verdict macro_orientation $faults [format "%d macros upright, clock pins toward mid-height, signal pins on gaps of %.3f um or more, %s" \
    [llength $macros] [microns $narrowest] $backs]
} else {
  foreach inst $macros {
    set box [$inst getBBox]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lassign [pin_center $inst clk] clock_x clock_y
    if {$middle_y < $die_mid_y && $clock_y < $middle_y} {
      lappend faults "[$inst getName] ([$inst getOrient]) has its clock pin away from the middle band"
    }
    if {$middle_y > $die_mid_y && $clock_y > $middle_y} {
      lappend faults "[$inst getName] ([$inst getOrient]) has its clock pin away from the middle band"
    }
  }
  set min_gap [expr {round($min_channel * $dbu)}]
  foreach inst $macros {
    set box [$inst getBBox]
    lassign [pin_center $inst we_in] pin_x pin_y
    set facing [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
    if {$facing eq "west"} {
      set gap [expr {[$box xMin] - [$core xMin]}]
    } else {
      set gap [expr {[$core xMax] - [$box xMax]}]
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} { continue }
      if {$facing eq "west" && [$other_box xMax] <= [$box xMin]} {
        set gap [expr {min($gap, [$box xMin] - [$other_box xMax])}]
      }
      if {$facing eq "east" && [$other_box xMin] >= [$box xMax]} {
        set gap [expr {min($gap, [$other_box xMin] - [$box xMax])}]
      }
    }
    if {$gap > 0 && $gap < $min_gap} {
      lappend faults [format "%s has its pins on a %.2f um gap" [$inst getName] [microns $gap]]
    }
  }
  verdict macro_orientation $faults "[llength $macros] macros, clock pins toward the middle band, signal pins on channels"
}

# ROOT GATE
# Design review T2. The core root gate stands on a row of the band, by the
# band's centre line and mid-height, and is held there.
if {$floorplan_arrangement eq "tall"} {
  set faults {}
  set gate [$block findInst $core_root_gate]
  set text ""
  if {$gate eq "NULL"} {
    lappend faults "no instance $core_root_gate"
  } elseif {![$gate isPlaced]} {
    lappend faults "$core_root_gate is not placed"
  } else {
    set box [$gate getBBox]
    set gate_row ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set origin [lindex [$row getOrigin] 0]
      if {[$row_box yMin] == [$box yMin] && [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax] &&
          ([$box xMin] - $origin) % [$row getSpacing] == 0 && [$gate getOrient] eq [$row getOrient]} {
        set gate_row [$row getName]
      }
    }
    if {$gate_row eq ""} {
      lappend faults [format "%s at %.3f %.3f um (%s) is not on a row site" $core_root_gate [microns [$box xMin]] [microns [$box yMin]] [$gate getOrient]]
    }
    if {![$gate isFixed]} {
      lappend faults "$core_root_gate is [$gate getPlacementStatus], not fixed"
    }
    set offset_x 0.0
    if {$band_lx eq "" || [$box xMin] < $band_lx || [$box xMax] > $band_ux} {
      lappend faults [format "%s at %.3f to %.3f um is not inside %s" $core_root_gate [microns [$box xMin]] [microns [$box xMax]] $band_text]
    } else {
      set offset_x [microns [expr {([$box xMin] + [$box xMax] - $band_lx - $band_ux) / 2.0}]]
    }
    set offset_y [microns [expr {([$box yMin] + [$box yMax]) / 2.0 - $die_mid_y}]]
    if {abs($offset_x) > $middle_reach} {
      lappend faults [format "%s is %.3f um from the band's centre line" $core_root_gate $offset_x]
    }
    if {abs($offset_y) > $middle_reach} {
      lappend faults [format "%s is %.3f um from mid-height" $core_root_gate $offset_y]
    }
    set text [format "%s on %s at %.3f %.3f um, %s, %.3f um from the band's centre line and %.3f um from mid-height" \
      $core_root_gate $gate_row [microns [$box xMin]] [microns [$box yMin]] [$gate getPlacementStatus] $offset_x $offset_y]
  }
  verdict root_gate $faults $text
}

# CHANNEL ROWS
# Design review T4. A bank's regions (its logic, its reader and the rest of
# the channel) fill its channel between the halos, and every row line of
# them has one row across it, at least row_min_width wide. A row is across when it reaches both sides to within
# a site, since the rows keep to the site grid and the regions do not.
if {$floorplan_arrangement eq "tall"} {
  set faults {}
  set channels {}
  set rows [$block getRows]
  set row_height [expr {[llength $rows] > 0 ? [[[lindex $rows 0] getBBox] dy] : 0}]
  set row_floor [expr {round($row_min_width * $dbu)}]
  foreach bank [lsort -integer [dict values $tall_banks]] {
    set area_x0 ""
    foreach candidate [$block getRegions] {
      if {[$candidate getName] ni [list bank$bank bank${bank}_logic reader$bank]} { continue }
      foreach box [$candidate getBoundaries] {
        if {$area_x0 eq ""} {
          lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] area_x0 area_x1 area_y0 area_y1
        } else {
          set area_x0 [expr {min($area_x0, [$box xMin])}]
          set area_x1 [expr {max($area_x1, [$box xMax])}]
          set area_y0 [expr {min($area_y0, [$box yMin])}]
          set area_y1 [expr {max($area_y1, [$box yMax])}]
        }
      }
    }
    if {$area_x0 eq "" || $row_height == 0} {
      lappend faults "no region of bank $bank over rows"
      continue
    }

    # Channel edges
    set west ""
    set east ""
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$box xMax] <= $area_x0 && ($west eq "" || [$box xMax] > $west)} { set west [$box xMax] }
      if {[$box xMin] >= $area_x1 && ($east eq "" || [$box xMin] < $east)} { set east [$box xMin] }
    }
    if {$west eq "" || $east eq ""} {
      lappend faults "region bank$bank has no macro column on each side"
      continue
    }

    # Rows across
    set lines [dict create]
    set narrowest ""
    foreach row $rows {
      set box [$row getBBox]
      if {[$box xMax] <= $area_x0 || [$box xMin] >= $area_x1 || [$box yMin] < $area_y0 || [$box yMax] > $area_y1} { continue }
      set site [$row getSpacing]
      if {[$box dx] < $row_floor} {
        lappend faults [format "row %s in the channel of bank %d is %.3f um wide" [$row getName] $bank [microns [$box dx]]]
      }
      if {[$box xMin] > $area_x0 + $site || [$box xMax] < $area_x1 - $site} {
        lappend faults [format "row %s covers %.3f to %.3f um of the channel of bank %d, %.3f to %.3f um" [$row getName] \
          [microns [$box xMin]] [microns [$box xMax]] $bank [microns $area_x0] [microns $area_x1]]
        continue
      }
      dict set lines [$box yMin] 1
      if {$narrowest eq "" || [$box dx] < $narrowest} { set narrowest [$box dx] }
    }
    set missing {}
    set line_count 0
    for {set y $area_y0} {$y + $row_height <= $area_y1} {incr y $row_height} {
      incr line_count
      if {![dict exists $lines $y]} { lappend missing [format %.3f [microns $y]] }
    }
    if {[llength $missing] > 0} {
      lappend faults [format "the channel of bank %d has no row across it on %d of %d row lines, at y %s um" \
        $bank [llength $missing] $line_count [join [lrange $missing 0 4] ", "]]
    }
    if {$narrowest ne ""} {
      lappend channels [format "bank %d channel %.3f um with rows of %.3f um on %d lines" $bank [microns [expr {$east - $west}]] [microns $narrowest] [dict size $lines]]
    }
  }
  verdict channel_rows $faults "[join $channels {, }], at least $row_min_width um"
}

# KEEP-OUTS
# No row may enter a macro's halo, and once the cells are legalized no cell
# may lie there either.
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
proc in_halo {box halo other} {
  return [expr {[$other xMin] < [$box xMax] + $halo && [$other xMax] > [$box xMin] - $halo &&
                [$other yMin] < [$box yMax] + $halo && [$other yMax] > [$box yMin] - $halo}]
}
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    if {[in_halo $box $halo [$row getBBox]]} {
      lappend faults "row [$row getName] enters the halo of [$inst getName]"
    }
  }
  if {$stage in {floorplan global_place}} { continue }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} { continue }
    if {[in_halo $box $halo [$cell getBBox]]} {
      lappend faults "[$cell getName] lies in the halo of [$inst getName]"
    }
  }
}
if {$stage in {floorplan global_place}} {
  set scope "no row within %.2f um of a macro"
} else {
  set scope "no row or cell within %.2f um of a macro"
}
verdict keep_outs $faults [format $scope $macro_halo]

# SPARE CELLS
# Judged only where a build names its spare cells. Each group holds the
# cells of spare_group and its tie cells, fixed on free row sites; every
# input is on a net driven by a tie cell of the spares, every output is
# open, no spare flop is a scan flop, and every row lies within spare_reach
# of a group. The tall arrangement places its spares in the spare_cells
# stage, after the pins and the grid.
set before_spares [expr {$floorplan_arrangement eq "tall" && $stage in {floorplan pins pdn}}]
if {$spare_pattern ne "" && $before_spares} {
  puts "floorplan spares: not judged at stage $stage, which comes before the spare_cells stage"
}
if {$spare_pattern ne "" && !$before_spares} {
  source [file join [file dirname [info script]] spares.tcl]
  set faults {}
  set groups [spare_groups_in $block]
  set wanted [dict create]
  foreach {kind master count} $spare_group {
    dict incr wanted $master $count
  }
  if {[dict size $wanted] == 0} {
    lappend faults "spare_group names no cells"
  }
  if {$spare_groups ne ""} {
    lassign $spare_groups fewest most
    if {[dict size $groups] < $fewest || [dict size $groups] > $most} {
      lappend faults "[dict size $groups] spare groups, not $fewest to $most"
    }
  }

  # Composition
  set spares {}
  set flops {}
  dict for {group insts} $groups {
    set counts [dict create]
    foreach inst $insts {
      dict incr counts [[$inst getMaster] getName]
      lappend spares $inst
      if {[[$inst getMaster] findMTerm CLK] ne "NULL"} { lappend flops [$inst getName] }
    }
    set ties [expr {[dict exists $counts $spare_tie_cell] ? [dict get $counts $spare_tie_cell] : 0}]
    if {$ties == 0} {
      lappend faults "$group has no $spare_tie_cell"
    }
    dict for {master count} $wanted {
      set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
      if {$found != $count} { lappend faults "$group holds $found $master, not $count" }
    }
    dict for {master count} $counts {
      if {$master ne $spare_tie_cell && ![dict exists $wanted $master]} {
        lappend faults "$group holds $count $master, which is no spare cell"
      }
    }
  }

  # Placement
  # Cells are legal from the placement on, so only fixed cells count before.
  set row_boxes [dict create]
  foreach row [$block getRows] {
    dict lappend row_boxes [[$row getBBox] yMin] $row
  }
  set others [dict create]
  set macros {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [is_spare [$inst getName]]} { continue }
    if {$stage in {floorplan global_place} && ![$inst isFixed]} { continue }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    } else {
      dict lappend others [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  set keep_out {}
  foreach blockage [$block getBlockages] {
    lappend keep_out [list "a placement blockage" [$blockage getBBox]]
  }
  # With spare_in_regions, a group may stand in a region and joins its cells.
  foreach region [$block getRegions] {
    if {$spare_in_regions} { continue }
    foreach box [$region getBoundaries] {
      lappend keep_out [list "region [$region getName]" $box]
    }
  }
  set occupied [dict create]
  foreach inst $spares {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    set on_site 0
    if {[dict exists $row_boxes [$box yMin]]} {
      foreach row [dict get $row_boxes [$box yMin]] {
        set row_box [$row getBBox]
        set origin [lindex [$row getOrigin] 0]
        if {[$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax] &&
            ([$box xMin] - $origin) % [$row getSpacing] == 0 && [$inst getOrient] eq [$row getOrient]} {
          set on_site 1
        }
      }
    }
    if {!$on_site} {
      lappend faults "$name is not on a row site"
    }
    set neighbours [expr {[dict exists $others [$box yMin]] ? [dict get $others [$box yMin]] : {}}]
    if {[dict exists $occupied [$box yMin]]} {
      set neighbours [concat $neighbours [dict get $occupied [$box yMin]]]
    }
    foreach neighbour $neighbours {
      lassign $neighbour x0 x1 other
      if {$x0 < [$box xMax] && [$box xMin] < $x1} {
        lappend faults "$name overlaps $other"
      }
    }
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $name]
    foreach macro $macros {
      if {[in_halo [$macro getBBox] $halo $box]} {
        lappend faults "$name lies in the halo of [$macro getName]"
      }
    }
    foreach entry $keep_out {
      lassign $entry what area
      if {[$area xMin] < [$box xMax] && [$box xMin] < [$area xMax] &&
          [$area yMin] < [$box yMax] && [$box yMin] < [$area yMax]} {
        lappend faults "$name lies in $what"
      }
    }
  }

  # Ties and open outputs
  # A metal fix names the spares it uses (eco_spares_used). Each of those is
  # on the function: no input on a tie net and an output that drives a load.
  if {![info exists eco_spares_used]} { set eco_spares_used {} }
  set used_count 0
  foreach inst $spares {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [$inst findITerm SE] ne "NULL" || [$inst findITerm SI] ne "NULL"} {
      lappend faults "$name is a scan flop ($master)"
    }
    if {$name in $eco_spares_used} {
      incr used_count
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} { continue }
        if {$net eq "NULL"} {
          lappend faults "$name/$pin of a used spare is on no net"
          continue
        }
        set drivers {}
        set loads 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { lappend drivers [$other getInst] } else { incr loads }
        }
        if {[$iterm isInputSignal] && [llength $drivers] == 1 && [[[lindex $drivers 0] getMaster] getName] eq $spare_tie_cell} {
          lappend faults "$name/$pin of a used spare is still on the tie net [$net getName]"
        }
        if {[$iterm isOutputSignal] && $loads + [llength [$net getBTerms]] == 0} {
          lappend faults "$name/$pin of a used spare drives no load"
        }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          lappend faults "$name/$pin is on no net"
          continue
        }
        set drivers {}
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { lappend drivers [$other getInst] }
        }
        if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0 ||
            [[[lindex $drivers 0] getMaster] getName] ne $spare_tie_cell || ![is_spare [[lindex $drivers 0] getName]]} {
          lappend faults "$name/$pin is on [$net getName], which no spare tie cell alone drives"
        }
      } elseif {[$iterm isOutputSignal] && $master ne $spare_tie_cell && $net ne "NULL"} {
        lappend faults "$name/$pin drives [$net getName]"
      }
    }
  }

  # Excluded-flop list
  set listed {}
  if {[file exists $build/reports/scan_excluded.tsv]} {
    set channel [open $build/reports/scan_excluded.tsv]
    foreach line [split [read $channel] \n] {
      lappend listed [lindex [split $line \t] 0]
    }
    close $channel
  }
  foreach name $flops {
    if {$name ni $listed} { lappend faults "$name is not in reports/scan_excluded.tsv" }
  }

  # Coverage
  set centers {}
  dict for {group insts} $groups {
    lappend centers [spare_group_center $insts]
  }
  set reach [spare_worst_reach $block $centers]
  if {$spare_reach ne ""} {
    set uncovered [spare_uncovered_rows $block $centers [expr {$spare_reach * $dbu}]]
    foreach row $uncovered {
      lappend faults [format "row %s has points more than %.2f um from a group" [$row getName] $spare_reach]
    }
  }

  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} { continue }
    incr cells
  }
  if {$used_count != [llength $eco_spares_used]} {
    lappend faults "[llength $eco_spares_used] spares named as used, $used_count found"
  }
  verdict spares $faults [format "%d groups of %d cells (%.1f %% of %d cells), fixed on free row sites, inputs on tie nets and outputs open but for %d used by a metal fix, every row within %.2f um of a group" \
    [dict size $groups] [llength $spares] [expr {100.0 * [llength $spares] / max($cells, 1)}] $cells $used_count $reach]
}

# The remaining rules need stitched chains, which the global placement
# makes.
if {$stage in {floorplan pins pdn spare_cells}} {
  if {$failures > 0} {
    puts "floorplan rules: $failures failed"
    exit 1
  }
  puts "floorplan rules: all passed"
  exit 0
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through scan inputs, lockup
# latches and buffers to its scan_out port.
# The next chain element after a net: a scan input, a lockup latch or the
# chain's scan_out port, searched through buffers and inverters, clock
# inverters among them, that timing repair may have put on the path.
proc next_element {net port_name} {
  set nets [list $net]
  for {set depth 0} {$depth < 40 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $port_name} { return [list port $bterm] }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SI"} { return [list flop [$iterm getInst]] }
        if {[string match DLL* $master] && $pin eq "D"} { return [list latch [$iterm getInst]] }
        if {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
          set output [[$iterm getInst] findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
        }
      }
    }
    set nets $further
  }
  return {}
}

proc is_sync_first_stage {name} {
  global sync_first
  foreach pattern $sync_first {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
set faults {}
set chained [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] is not connected"
    continue
  }
  set net [$port getNet]
  set flops 0
  set last ""
  set ended 0
  for {set hops 0} {$hops < 100000} {incr hops} {
    set found [next_element $net "scan_out\[$chain\]"]
    if {$found eq ""} {
      puts "trace: chain $chain stops at net [$net getName]"
      break
    }
    lassign $found kind element
    if {$kind eq "port"} {
      set ended 1
      break
    }
    if {$kind eq "flop"} {
      incr flops
      set last [$element getName]
      if {[dict exists $chained $last]} {
        lappend faults "$last is on two chains"
        break
      }
      dict set chained $last $chain
      set output [$element findITerm QN]
    } else {
      set output [$element findITerm Q]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { break }
    set net [$output getNet]
  }
  if {!$ended} {
    lappend faults "chain $chain stops after $flops flops before scan_out\[$chain\]"
  }
  if {$last ne "" && [is_sync_first_stage $last]} {
    lappend faults "chain $chain ends on the synchronizer stage $last"
  }
  lappend lengths $flops
}
set unchained 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] && ![dict exists $chained [$inst getName]] && ![is_spare [$inst getName]]} {
    incr unchained
    if {$unchained <= 5} { lappend faults "[$inst getName] is on no chain" }
  }
  if {[string match DFFASRHQN* $master] && [dict exists $chained [$inst getName]]} {
    lappend faults "[$inst getName] has an asynchronous reset and is on a chain"
  }
  if {[is_spare [$inst getName]] && [dict exists $chained [$inst getName]]} {
    lappend faults "spare [$inst getName] is on chain [dict get $chained [$inst getName]]"
  }
}
if {$unchained > 5} { lappend faults "[expr {$unchained - 5}] more scan flops on no chain" }
if {[llength $lengths] > 0} {
  set spread "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
} else {
  set spread "no chain"
}
verdict scan_chains $faults "$scan_chains chains of $spread"

# ROUTING LAYERS
# Signals and clocks route on M1 to M7, and the block's pins lie at or
# below M7.
set faults {}
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach setting [list $signal_layers $clock_layers] {
  set highest [lindex [split $setting -] end]
  set layer [[ord::get_db_tech] findLayer $highest]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
    lappend faults "routing layers $setting reach above M7"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend faults "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict routing_layers $faults "signals $signal_layers, clocks $clock_layers, pins at or below M7"

if {$failures > 0} {
  puts "floorplan rules: $failures failed"
  exit 1
}
puts "floorplan rules: all passed"
