# COLUMNS
# Six upright columns of macros: two pairs on the west side and one on the
# east, each pair around the channel of one bank, and the logic band between
# the inner west column and the east pair. A column on the west of its
# channel has its pins east (MY or R180), one on the east its pins west (R0
# or MX). Positions are counted from the core edges in whole sites, so the
# channels and the band come out at least as wide as set.
proc site_floor {length} {
  global site_width
  return [expr {floor($length / $site_width + 1e-6) * $site_width}]
}

set west_outer_x $core_lx
set west_inner_x [expr {$west_outer_x + [site_floor [expr {2 * $macro_width + $tall_channel + $back_gap}]] + $site_width}]
set east_x [expr {$core_ux - [site_floor [expr {2 * $macro_width + $tall_channel + $site_width}]]}]
set columns [dict create \
  1 [list $west_outer_x east] \
  2 [list [expr {$west_outer_x + [site_floor [expr {$macro_width + $tall_channel}]] + $site_width}] west] \
  3 [list $west_inner_x east] \
  4 [list [expr {$west_inner_x + [site_floor [expr {$macro_width + $tall_channel}]] + $site_width}] west] \
  5 [list $east_x east] \
  6 [list [expr {$core_ux - [site_floor [expr {$macro_width + $site_width}]]}] west]]

# Clock pins point toward mid-height: at the top of a macro in the south
# half, at the bottom (mirrored about X) in the north half.
set mid_y [expr {($core_ly + $core_uy) / 2.0}]
proc tall_orient {pins_side center_y} {
  global mid_y
  if {$center_y < $mid_y} {
    return [expr {$pins_side eq "east" ? "MY" : "R0"}]
  }
  return [expr {$pins_side eq "east" ? "R180" : "MX"}]
}

# A column is filled from the south edge by its lower macros and from the
# north edge by its upper ones, with back_gap between neighbours, so that
# any spare height is left at mid-height, where the clock pins point. An
# entry may name the side its pins face, where it is not the column's.
proc fill_column {column lower upper} {
  global columns core_ly core_uy back_gap dbu
  lassign [dict get $columns $column] x column_side
  set y $core_ly
  foreach entry $lower {
    lassign $entry inst side
    if {$side eq ""} { set side $column_side }
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    place_sram $inst $x $y [tall_orient $side [expr {$y + $height / 2}]]
    set y [expr {$y + $height + $back_gap}]
  }
  set y $core_uy
  foreach entry $upper {
    lassign $entry inst side
    if {$side eq ""} { set side $column_side }
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {$y - $height}]
    place_sram $inst $x $y [tall_orient $side [expr {$y + $height / 2}]]
    set y [expr {$y - $back_gap}]
  }
}

# Each bank's seven words stand around its channel: four in the outer
# column of its pair and three in the inner one. The decision macros take
# the north end of the two columns that face the band, turned to face it,
# beside the detector and the output unit. The east pair's inner column
# keeps its spare slot at mid-height, where its channel opens into the band.
set outer_bank [dict get $tall_banks west_outer]
set inner_bank [dict get $tall_banks west_inner]
set east_bank [dict get $tall_banks east]
set words [dict get $banks $outer_bank]
fill_column 1 [lrange $words 0 1] [list [lindex $words 3] [lindex $words 2]]
fill_column 2 [lrange $words 4 5] [list [lindex $words 6]]
set words [dict get $banks $inner_bank]
fill_column 3 [lrange $words 0 1] [list [lindex $words 3] [lindex $words 2]]
fill_column 4 [lrange $words 4 5] [list [list [lindex $decisions 1] east] [list [lindex $decisions 0] east] [lindex $words 6]]
set words [dict get $banks $east_bank]
fill_column 6 [lrange $words 0 1] [list [lindex $words 3] [lindex $words 2]]
fill_column 5 [lrange $words 4 5] [list [list [lindex $decisions 2] west] [lindex $words 6]]

# CHANNELS AND BAND
# Measured between the macros as placed. A channel holds its bank's rows
# between the halos.
proc column_edges {column} {
  global block dbu
  set x_low ""
  set x_high ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {[$box xMin] != round([lindex [dict get $::columns $column] 0] * $dbu)} { continue }
    if {$x_low eq "" || [$box xMin] < $x_low} { set x_low [$box xMin] }
    if {$x_high eq "" || [$box xMax] > $x_high} { set x_high [$box xMax] }
  }
  return [list [expr {$x_low / double($dbu)}] [expr {$x_high / double($dbu)}]]
}
foreach column {1 2 3 4 5 6} {
  dict set column_span $column [column_edges $column]
}
proc span_of {column index} {
  return [lindex [dict get $::column_span $column] $index]
}
set channel_spans [dict create \
  $outer_bank [list [span_of 1 1] [span_of 2 0]] \
  $inner_bank [list [span_of 3 1] [span_of 4 0]] \
  $east_bank  [list [span_of 5 1] [span_of 6 0]]]
set band_lx [span_of 4 1]
set band_ux [span_of 5 0]
foreach bank [dict keys $channel_spans] {
  lassign [dict get $channel_spans $bank] low high
  if {$high - $low < $tall_channel} {
    error "floorplan: channel of bank $bank is [format %.3f [expr {$high - $low}]] um, under $tall_channel um"
  }
}
if {$band_ux - $band_lx < $tall_band_min} {
  error "floorplan: band of [format %.3f [expr {$band_ux - $band_lx}]] um, under $tall_band_min um"
}

# REGIONS
# Each bank's bus register, read mux and record reader are held in its
# channel, so that only the reader's samples and the capture's write bus
# cross the columns. The capture stands at the south end of the band, by
# the receive pins, and the register file at the band's west side by
# mid-height, so that only the AHB wires cross the west columns.
proc reader_prefix {bank} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(g_reader[^.]*\.u_reader\.)} [$inst getName] -> prefix] &&
        [regexp {[0-9]+} $prefix number] && $number == $bank} {
      return $prefix
    }
  }
  error "floorplan: no record reader $bank"
}
# A reader and the bank's logic are held in short boxes of the channel at
# mid-height, by the tree's root and the mid-height strip of rows. Spread
# along the channel, one clock gate's 131 flops spanned 80 um and its
# subtree made the trial tree's latest sinks, and read mux gates at the
# channel's ends put macro pins 217 um from their mux (run r33).
proc add_region_boxes {name members boxes} {
  global dbu
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
      [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
  }
  set group [odb::dbGroup_create $region "${name}_cells"]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: region %s of %d boxes holds %d cells" $name [llength $boxes] [llength $members]]
}
proc box_height {area width} {
  global reader_density row_height
  return [expr {ceil($area / $reader_density / $width / $row_height) * $row_height}]
}
foreach bank [lsort [dict keys $channel_spans]] {
  lassign [dict get $channel_spans $bank] low high
  set x_low [expr {$low + $macro_halo}]
  set x_high [expr {$high - $macro_halo}]
  set width [expr {$x_high - $x_low}]

  # The bank's logic in a box centred at mid-height, so that its read mux
  # is as near the macros at both ends of the channel, and the reader in a
  # box above it. The rest of the channel takes the spare cells and the
  # buffers that later steps put there.
  lassign [cells_under [list [bank_prefix $bank]]] members area
  lassign [cells_under [list [reader_prefix $bank]]] readers reader_area
  set bank_height [box_height $area $width]
  set reader_height [box_height $reader_area $width]
  set bank_low [expr {round(($mid_y - $bank_height / 2 - $core_ly) / $row_height) * $row_height + $core_ly}]
  set bank_high [expr {$bank_low + $bank_height}]
  set reader_high [expr {$bank_high + $reader_height}]
  add_region_boxes bank${bank}_logic $members [list [list $x_low $bank_low $x_high $bank_high]]
  add_region_boxes reader$bank $readers [list [list $x_low $bank_high $x_high $reader_high]]
  add_region_boxes bank$bank {} [list [list $x_low $core_ly $x_high $bank_low] [list $x_low $reader_high $x_high $core_uy]]
  dict set reader_spans $bank [list $bank_low $bank_high $reader_high]
}

lassign [cells_under $receive_prefixes] members area
set height [expr {ceil($area / $region_density / ($band_ux - $band_lx - 2 * $macro_halo) / $row_height) * $row_height}]
add_region receive $members [expr {$band_lx + $macro_halo}] $core_ly [expr {$band_ux - $macro_halo}] [expr {$core_ly + $height}]

lassign [cells_under $register_prefixes] members area
set width [site_floor [expr {($band_ux - $band_lx) / 2}]]
set height [expr {ceil($area / $region_density / $width / $row_height) * $row_height}]
set low [expr {round(($mid_y - $height / 2 - $core_ly) / $row_height) * $row_height + $core_ly}]
add_region registers $members [expr {$band_lx + $macro_halo}] $low [expr {$band_lx + $macro_halo + $width}] [expr {$low + $height}]

# REPORT LINES
set arrangement_report {}
foreach column {1 2 3 4 5 6} {
  lappend arrangement_report [format "column %d           %10.3f to %.3f um" $column {*}[dict get $column_span $column]]
}
foreach bank [lsort [dict keys $channel_spans]] {
  lassign [dict get $channel_spans $bank] low high
  lappend arrangement_report [format "channel of bank %d  %10.3f to %.3f um, %.3f um" $bank $low $high [expr {$high - $low}]]
}
foreach bank [lsort [dict keys $reader_spans]] {
  lappend arrangement_report [format "bank %d logic       %10.3f to %.3f um, reader to %.3f um" $bank {*}[dict get $reader_spans $bank]]
}
lappend arrangement_report [format "band             %10.3f to %.3f um, %.3f um" $band_lx $band_ux [expr {$band_ux - $band_lx}]]
