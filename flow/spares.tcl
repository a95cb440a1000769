# Spare cells are named spare_<group>_<kind><n>, their tie cells
# spare_<group>_tie<n> and the tie nets spare_<group>_low<n>. Every input of
# a group is held low by one of its tie cells, and every output is open.

# ROW AREAS
# Rows of the same extent that abut form one rectangle {x0 x1 y0 y1}, in
# database units.
proc spare_row_areas {block} {
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  set spans [lsort -integer -index 2 $spans]
  set spans [lsort -integer -index 1 $spans]
  set spans [lsort -integer -index 0 $spans]
  set areas {}
  foreach span $spans {
    lassign $span x0 x1 y0 y1
    set last [lindex $areas end]
    if {$last ne "" && [lindex $last 0] == $x0 && [lindex $last 1] == $x1 && [lindex $last 3] == $y0} {
      lset areas end 3 $y1
    } else {
      lappend areas $span
    }
  }
  return $areas
}

# GROUPS
# Spare cells by group, from their names
proc spare_groups_in {block} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_spare $name]} { continue }
    if {![regexp {^(.*)_[a-z]+[0-9]+$} $name -> group]} { set group $name }
    dict lappend groups $group $inst
  }
  return $groups
}

# The middle of the box around a group's cells, in database units
proc spare_group_center {insts} {
  set x0 ""
  foreach inst $insts {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# COVERAGE
# A row is covered at a reach when every point of it, on its lower and its
# upper edge, lies within that distance of a group center. Returns the rows
# left uncovered.
proc spare_uncovered_rows {block centers reach} {
  set uncovered {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach y [list [$box yMin] [$box yMax]] {
      set spans {}
      foreach center $centers {
        lassign $center x_center y_center
        set dy [expr {abs($y - $y_center)}]
        if {$dy > $reach} { continue }
        set half [expr {sqrt($reach * $reach - $dy * $dy)}]
        lappend spans [list [expr {$x_center - $half}] [expr {$x_center + $half}]]
      }
      set covered [$box xMin]
      foreach span [lsort -real -index 0 $spans] {
        if {[lindex $span 0] > $covered} { break }
        set covered [expr {max($covered, [lindex $span 1])}]
      }
      if {$covered < [$box xMax]} {
        lappend uncovered $row
        break
      }
    }
  }
  return $uncovered
}

# The greatest distance (um) from a point of a row to the nearest group
# center, to within a hundredth of a micron
proc spare_worst_reach {block centers} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set low 0.0
  set high [expr {hypot([$core dx], [$core dy])}]
  if {[llength $centers] == 0} { return [expr {$high / $dbu}] }
  while {$high - $low > 0.01 * $dbu} {
    set middle [expr {($low + $high) / 2.0}]
    if {[llength [spare_uncovered_rows $block $centers $middle]] > 0} {
      set low $middle
    } else {
      set high $middle
    }
  }
  return [expr {$high / $dbu}]
}

# PLACEMENT
# One group is placed at the middle of each cell of a grid laid over every
# row area, with as many columns and lines as the pitch needs. The group's
# cells abut in one row, on the free sites nearest to that point, clear of
# placed cells, taps, macros, placement blockages and regions. With
# spare_in_regions, a group may stand in a region and joins its cells.
proc place_spare_cells {pitch} {
  global build spare_group spare_tie_cell spare_pattern spare_in_regions
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  # Group content
  set tie_master [$db findMaster $spare_tie_cell]
  if {$tie_master eq "NULL"} {
    error "spares: no master $spare_tie_cell"
  }
  set logic {}
  set flops {}
  foreach {kind master_name count} $spare_group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      if {[$master findMTerm CLK] ne "NULL"} {
        lappend flops [list $kind$index $master]
      } else {
        lappend logic [list $kind$index $master]
      }
    }
  }
  set members [concat [list [list tie0 $tie_master]] $logic]
  if {[llength $flops] > 0} {
    lappend members [list tie1 $tie_master]
    set members [concat $members $flops]
  }
  set group_width 0
  foreach member $members {
    incr group_width [[lindex $member 1] getWidth]
  }
  if {![is_spare spare_g00_tie0]} {
    error "spares: spare_pattern \"$spare_pattern\" does not name the spare cells"
  }

  # Taken sites of each row, by the row's lower edge
  set rows [$block getRows]
  set row_height [[[lindex $rows 0] getBBox] dy]
  set row_base ""
  foreach row $rows {
    set y [[$row getBBox] yMin]
    if {$row_base eq "" || $y < $row_base} { set row_base $y }
  }
  set obstacles {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { continue }
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set region_boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    foreach box [$region getBoundaries] {
      if {$spare_in_regions && [llength $groups] > 0} {
        lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
      } else {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set taken [dict create]
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    set first [expr {int(floor(($y0 - $row_base) / double($row_height)))}]
    set last [expr {int(ceil(($y1 - $row_base) / double($row_height))) - 1}]
    for {set line [expr {max($first, 0)}]} {$line <= $last} {incr line} {
      dict lappend taken [expr {$row_base + $line * $row_height}] [list $x0 $x1]
    }
  }

  # Grid points
  set targets {}
  foreach area [spare_row_areas $block] {
    lassign $area x0 x1 y0 y1
    set columns [expr {int(ceil(($x1 - $x0) / ($pitch * $dbu)))}]
    set lines [expr {int(ceil(($y1 - $y0) / ($pitch * $dbu)))}]
    for {set line 0} {$line < $lines} {incr line} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend targets [list \
          [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
          [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}] $area]
      }
    }
  }

  # Groups
  set group 0
  set cells 0
  set placed_flops {}
  set centers {}
  foreach target $targets {
    lassign $target target_x target_y area
    lassign $area area_x0 area_x1 area_y0 area_y1
    set best ""
    foreach row $rows {
      set box [$row getBBox]
      if {[$box xMin] < $area_x0 || [$box xMax] > $area_x1 || [$box yMin] < $area_y0 || [$box yMax] > $area_y1} { continue }
      set site [$row getSpacing]
      set origin [lindex [$row getOrigin] 0]
      set spans {}
      if {[dict exists $taken [$box yMin]]} { set spans [lsort -integer -index 0 [dict get $taken [$box yMin]]] }
      lappend spans [list [$box xMax] [$box xMax]]
      set free_from [$box xMin]
      foreach span $spans {
        lassign $span taken_x0 taken_x1
        set start [expr {$origin + (($free_from - $origin + $site - 1) / $site) * $site}]
        set end [expr {min($taken_x0, [$box xMax])}]
        if {$end - $start >= $group_width} {
          set x [expr {round($target_x - $group_width / 2.0)}]
          set x [expr {$origin + (($x - $origin) / $site) * $site}]
          set x [expr {max($start, min($x, $end - $group_width))}]
          set x [expr {$origin + (($x - $origin) / $site) * $site}]
          if {$x >= $start} {
            set distance [expr {hypot($x + $group_width / 2.0 - $target_x, [$box yMin] + [$box dy] / 2.0 - $target_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance $row $x]
            }
          }
        }
        set free_from [expr {max($free_from, $taken_x1)}]
      }
    }
    if {$best eq ""} {
      error [format "spares: no free row near %.2f %.2f um" [expr {$target_x / $dbu}] [expr {$target_y / $dbu}]]
    }
    lassign $best distance row x
    set y [[$row getBBox] yMin]
    dict lappend taken $y [list $x [expr {$x + $group_width}]]

    # Cells, ties and connections
    set prefix [format "spare_g%02d" $group]
    set nets {}
    set insts {}
    foreach member $members {
      lassign $member kind master
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach box $region_boxes {
        lassign $box box_x0 box_y0 box_x1 box_y1 region_group
        if {$x >= $box_x0 && $x < $box_x1 && $y >= $box_y0 && $y < $box_y1} {
          $region_group addInst $inst
          break
        }
      }
      incr x [$master getWidth]
      lappend insts $inst
      incr cells
      if {[regexp {^tie([0-9]+)$} $kind -> index]} {
        set net [odb::dbNet_create $block ${prefix}_low$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        lappend nets $net
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect [lindex $nets end] }
      }
      if {[$master findMTerm CLK] ne "NULL"} { lappend placed_flops [list [$inst getName] [$master getName]] }
    }
    # The resizer must not buffer or split a tie net, so each is kept as
    # made. A metal fix clears the flag on the net that it changes.
    foreach net $nets { $net setDoNotTouch 1 }
    lappend centers [spare_group_center $insts]
    incr group
  }

  # Excluded flops
  set report [open $build/reports/scan_excluded.tsv a]
  foreach entry $placed_flops { puts $report [join $entry \t] }
  close $report

  set reach [spare_worst_reach $block $centers]
  puts [format "spares: %d groups of %d cells placed and fixed on a %.1f um grid, every row within %.2f um of a group" \
    $group $cells $pitch $reach]
  return [list $group $cells $reach]
}
