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

# ABSTRACT GEOMETRY
# Boxes are lists {x0 y0 x1 y1} in database units.
proc microns {value} {
  format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  list [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

# Rectangles that cover the die less the holes, by slabs between the holes'
# x edges. Neighbouring slabs with the same free spans are joined.
proc die_less_holes {holes} {
  lassign [die_box] x0 y0 x1 y1
  set edges [list $x0 $x1]
  foreach hole $holes { lappend edges [lindex $hole 0] [lindex $hole 2] }
  set edges [lsort -integer -unique $edges]

  set slabs {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
      if {$hole_x0 <= $left && $hole_x1 >= $right} { lappend spans [list $hole_y0 $hole_y1] }
    }
    set free {}
    set y $y0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $y} { lappend free [list $y $low] }
      set y [expr {max($y, $high)}]
    }
    if {$y < $y1} { lappend free [list $y $y1] }
    if {[llength $slabs] && [lindex $slabs end 2] eq $free} {
      lset slabs end 1 $right
    } else {
      lappend slabs [list $left $right $free]
    }
  }

  set rects {}
  foreach slab $slabs {
    lassign $slab left right free
    foreach span $free { lappend rects [list $left [lindex $span 0] $right [lindex $span 1]] }
  }
  return $rects
}

# Metal of every net within the band along the die edge, as {layer net box}.
proc edge_metal {band} {
  lassign [die_box] x0 y0 x1 y1
  set inner [list [expr {$x0 + $band}] [expr {$y0 + $band}] [expr {$x1 - $band}] [expr {$y1 - $band}]]
  set found {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set bounds [$wire getBBox]
      set box [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
      if {![box_inside $box $inner]} {
        $shapes begin $wire
        while {[$shapes next $shape]} {
          set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          if {[box_inside $box $inner]} { continue }
          if {[$shape isVia]} {
            lassign [$shape getViaXY] via_x via_y
            foreach piece [[$shape getTechVia] getBoxes] {
              lappend found [list [[$piece getTechLayer] getName] $name \
                [list [expr {$via_x + [$piece xMin]}] [expr {$via_y + [$piece yMin]}] \
                      [expr {$via_x + [$piece xMax]}] [expr {$via_y + [$piece yMax]}]]]
            }
          } else {
            lappend found [list [[$shape getTechLayer] getName] $name $box]
          }
        }
      }
    }
    foreach special [$net getSWires] {
      foreach sbox [$special getWires] {
        set pieces [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
        foreach piece $pieces {
          set box [list [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]
          if {[box_inside $box $inner]} { continue }
          lappend found [list [[$piece getTechLayer] getName] $name $box]
        }
      }
    }
  }
  return $found
}

proc box_inside {box limit} {
  lassign $box x0 y0 x1 y1
  lassign $limit lx0 ly0 lx1 ly1
  expr {$x0 >= $lx0 && $y0 >= $ly0 && $x1 <= $lx1 && $y1 <= $ly1}
}

# Openings of each layer. Each signal pin gets a window on its own layer, its
# box grown by the layer's spacing, so that a wire can come in from the die
# edge. Windows go up layer by layer while no other net's metal lies in
# them, so that a via stack can land on the pin from above. Above the pin's
# layer they are two pitches wider, since the upper tracks do not line up
# with the pins and a via's line ends keep a wider spacing. The supply pins
# are open where they are drawn. Cells and macros stand 2.16 um inside the
# die edge, beyond every window, so only wires are searched.
proc abstract_openings {layers} {
  global abstract_band
  set tech [ord::get_db_tech]
  set die [die_box]
  set holes [dict create]
  foreach layer $layers { dict set holes $layer {} }
  set metal [edge_metal $abstract_band]
  lassign $die x0 y0 x1 y1
  set inner [list [expr {$x0 + $abstract_band}] [expr {$y0 + $abstract_band}] \
                  [expr {$x1 - $abstract_band}] [expr {$y1 - $abstract_band}]]
  set stacked 0
  set signal_pins 0
  set short_stacks {}
  set capped {}

  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [[$bterm getNet] getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set layer [[$pin_box getTechLayer] getName]
        set box [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
        if {$supply} {
          dict lappend holes $layer $box
          continue
        }
        incr signal_pins
        set reached ""
        foreach upper [lrange $layers [lsearch $layers $layer] end] {
          set window [pin_window $box $layer $upper]
          if {[overlaps $window $inner]} {
            error "views: the window of pin [$bterm getName] on $upper reaches past the searched band"
          }
          set blocker ""
          foreach item $metal {
            lassign $item metal_layer metal_net metal_box
            if {$metal_layer eq $upper && $metal_net ne $net && [overlaps $window $metal_box]} {
              set blocker "$metal_net at [lmap value $metal_box { microns $value }]"
              break
            }
          }
          if {$blocker eq "" && [info exists ::reference_boxes] &&
              ![clear_of $window $upper $::reference_boxes]} {
            # A grade opens no window that the abstract of the release it
            # replaces keeps closed, since the parent was built to that one.
            if {$upper eq $layer} {
              error "views: pin [$bterm getName] has no window on $layer in $::reference_lef"
            }
            set blocker "the reference abstract"
            lappend capped "[$bterm getName] on $upper"
          }
          if {$blocker ne ""} { break }
          dict lappend holes $upper $window
          set reached $upper
        }
        if {$reached eq ""} {
          error "views: pin [$bterm getName] has $blocker beside it on $layer"
        }
        if {$reached eq [lindex $layers end]} {
          incr stacked
        } else {
          lappend short_stacks "[$bterm getName] to $reached"
        }
      }
    }
  }
  puts "views: $signal_pins signal pin shapes open on their layer, $stacked open up to [lindex $layers end]"
  if {[llength $short_stacks]} {
    puts "views: openings stop below [lindex $layers end] at [join $short_stacks {, }]"
  }
  if {[info exists ::reference_boxes]} {
    puts "views: [llength $capped] windows kept closed as in $::reference_lef[expr {[llength $capped] ? ": [join $capped {, }]" : ""}]"
  }
  return $holes
}

# READ-BACK
# A fresh session reads the abstract and one timing model and compares their
# pins, then times the netlist with the corner's SPEF and a mode's SDC.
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

  # No obstruction may lie over a pin shape, signal or supply.
  set obstructions {}
  foreach box [$master getObstructions] {
    lappend obstructions [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  set covered {}
  foreach term [$master getMTerms] {
    foreach mpin [$term getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [[$shape getTechLayer] getName]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        foreach item $obstructions {
          if {[lindex $item 0] eq $layer && [overlaps $box [lindex $item 1]]} {
            lappend covered "[$term getName] on $layer"
            break
          }
        }
      }
    }
  }
  if {[llength $covered]} {
    error "views: obstructions of $top.lef cover [llength $covered] pin shapes: [join [lrange $covered 0 9] {, }]"
  }
  puts "views: $top.lef leaves every pin shape free of obstructions"

  # NETLIST, SPEF AND SDC
  # The final netlist with the corner's SPEF and a mode's written SDC, as a
  # parent's timer would read them.
  set view_mode $::env(VIEW_MODE)
  read_verilog $views/$top.v
  link_design $top
  with_output_to_variable before_spef report_parasitic_annotation
  read_spef $views/${top}_$view_corner.spef
  with_output_to_variable after_spef report_parasitic_annotation
  if {![regexp {Found (\d+) unannotated drivers} $before_spef -> drivers] ||
      ![regexp {Found (\d+) unannotated drivers} $after_spef -> unannotated]} {
    error "views: no count of unannotated drivers around read_spef"
  }
  read_sdc $views/${top}_$view_mode.sdc
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "views: %s.v with %s_%s.spef (%d of %d drivers annotated) and %s_%s.sdc, setup %.1f ps, hold %.1f ps" \
    $top $top $view_corner [expr {$drivers - $unannotated}] $drivers $top $view_mode $setup $hold]
  exit 0
}

read_db $build/final.odb
set tech [ord::get_db_tech]

switch $view_kind {
  lef {
    # The writer's own abstract gives the pins. Its obstructions cover every
    # used layer over the whole die, pins and straps included, and are
    # replaced by the die less the openings found below. They count as
    # minimum-width metal, since the parent's router would otherwise keep the
    # wide-metal spacing (0.072 um on M4) from them and could not reach a pin.
    set written $views/$top.written.lef
    write_abstract_lef -bloat_occupied_layers $written
    set channel [open $written r]
    set text [read $channel]
    close $channel
    set obstruction_start [string first "\n  OBS\n" $text]
    if {$obstruction_start < 0} {
      error "views: no OBS section in $written"
    }
    set layers {}
    foreach {match name} [regexp -all -inline {LAYER (\S+) ;} [string range $text $obstruction_start end]] {
      if {[[$tech findLayer $name] getType] eq "ROUTING"} { lappend layers $name }
    }

    set abstract_band [[ord::get_db_block] getDbUnitsPerMicron]   ;# 1 um
    if {[info exists ::env(VIEW_LEF_REFERENCE)] && $::env(VIEW_LEF_REFERENCE) ne ""} {
      set reference_lef $::env(VIEW_LEF_REFERENCE)
      set reference_boxes [reference_obstructions $reference_lef]
    }
    set holes [abstract_openings $layers]
    set channel [open $views/$top.lef w]
    puts -nonewline $channel [string range $text 0 $obstruction_start]
    puts $channel "  OBS"
    # Slivers narrower than a wire between two windows hold no metal, since
    # a wire there would reach into a window, and they are dropped.
    foreach layer $layers {
      set width [[$tech findLayer $layer] getWidth]
      set rects {}
      foreach rect [die_less_holes [dict get $holes $layer]] {
        lassign $rect x0 y0 x1 y1
        if {$x1 - $x0 >= $width && $y1 - $y0 >= $width} { lappend rects $rect }
      }
      puts $channel "    LAYER $layer DESIGNRULEWIDTH [microns [[$tech findLayer $layer] getWidth]] ;"
      foreach rect $rects {
        puts $channel [format "     RECT  %s %s %s %s ;" {*}[lmap value $rect { microns $value }]]
      }
      puts "views: $layer obstruction in [llength $rects] rectangles, [llength [dict get $holes $layer]] openings"
    }
    puts $channel "  END\nEND $top\n\nEND LIBRARY"
    close $channel
    file delete $written
    check_written $views/$top.lef
  }

  corner {
    # PARASITICS
    # The kit's rules file holds a single model (DensityModel 0), so each
    # corner gets the same extraction under its own name.
    set spef $views/${top}_$view_corner.spef
    if {$extract_as_signoff} {
      extract_for_timing $build/extract_$view_corner
      file copy -force $build/extract_$view_corner/layout.spef $spef
    } else {
      define_process_corner -ext_model_index 0 $view_corner
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      write_spef $spef
    }
    check_written $spef
    read_spef $spef

    # TIMING MODEL
    # The mode's constraints come from a copy without set_driving_cell,
    # because the driver's delay would otherwise go into every input arc.
    # The derates of the constraints are in force while the model is
    # written, but its delay arcs come out at nominal delay (run r35), so a
    # parent derates the model as any cell.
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
