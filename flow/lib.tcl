source [file join [file dirname [info script]] config.tcl]

# Stages from the clock tree on set with_hold_corner before sourcing this
# file, and time hold at the fast corner as well. A check of one corner sets
# FLOW_CORNER and loads that corner alone.
if {[info exists ::env(FLOW_CORNER)]} {
  set corners [list $::env(FLOW_CORNER)]
} elseif {[info exists with_hold_corner] && $with_hold_corner} {
  lappend corners $hold_corner
}

set platform  $::env(PLATFORM_DIR)
set build     $::env(FLOW_BUILD)
set flow_sdc  $::env(FLOW_SDC)
file mkdir $build/reports

set_thread_count $thread_count

# Liberty files of one corner, for the flavours in use
proc corner_libraries {corner} {
  global platform vt_flavours
  set tag [string toupper $corner]
  set files {}
  foreach flavour $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set matches [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*.lib*]
      lappend files [lindex [lsort $matches] 0]
    }
  }
  return $files
}

set macro_libraries [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib]

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

# LIBERTY
# The SRAM views are typical only and are read into every corner.
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [corner_libraries $corner] $macro_libraries] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat [corner_libraries [lindex $corners 0]] $macro_libraries] {
    read_liberty $lib
  }
}

# A chain of stages other than the usual one names, in FLOW_LOAD, the stage
# whose database a script reads in place of the one it names.
proc load_design {stage} {
  global build
  if {[info exists ::env(FLOW_LOAD)] && $::env(FLOW_LOAD) ne ""} {
    set stage $::env(FLOW_LOAD)
  }
  read_db $build/$stage.odb
  read_timing
}

proc read_timing {} {
  global platform flow_sdc dont_use repair_only signal_layers clock_layers
  read_sdc $flow_sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform/setRC.tcl
  set_dont_use [concat $dont_use $repair_only]
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# TIMING ON EXTRACTED WIRES
# The router's own extraction, unless extract_as_signoff is set: then the
# stage's layout is written as DEF, OpenROAD's extractor reads it with the
# kit's rules and the database's via resistances, as the sign-off extracts,
# and its SPEF is read back. The router's extraction was seen to read up to
# 4 ps more hold at the worst flop and SRAM inputs than the sign-off's
# (runs r27 and r28).
proc extract_for_timing {{folder ""}} {
  global platform extract_as_signoff build vt_flavours thread_count
  if {!$extract_as_signoff} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    return
  }
  if {$folder eq ""} { set folder $build/extract }
  file mkdir $folder
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} { lappend cuts [$layer getName] [$layer getResistance] }
  }
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach flavour $vt_flavours { lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
  lappend lefs $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef
  file delete $folder/layout.spef
  write_def $folder/layout.def
  set script [open $folder/extract.tcl w]
  puts $script "# Written by extract_for_timing (flow/lib.tcl)"
  puts $script "foreach lef [list $lefs] { read_lef \$lef }"
  puts $script "read_def $folder/layout.def"
  puts $script "foreach {name ohms} [list $cuts] { \[\[ord::get_db_tech\] findLayer \$name\] setResistance \$ohms }"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
  puts $script "write_spef $folder/layout.spef"
  close $script
  set program [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  if {[catch {exec $program -no_init -no_splash -threads $thread_count -exit $folder/extract.tcl > $folder/extract.log 2>@1} message]} {
    error "extract_for_timing: the extraction failed ($message), see $folder/extract.log"
  }
  if {![file exists $folder/layout.spef] || [file size $folder/layout.spef] == 0} {
    error "extract_for_timing: no SPEF in $folder"
  }
  with_output_to_variable before report_parasitic_annotation
  read_spef $folder/layout.spef
  with_output_to_variable after report_parasitic_annotation
  if {![regexp {Found (\d+) unannotated drivers} $before -> drivers] ||
      ![regexp {Found (\d+) unannotated drivers} $after -> unannotated]} {
    error "extract_for_timing: no count of unannotated drivers around read_spef"
  }
  puts "extract_for_timing: OpenROAD's extraction read, drivers without parasitics $drivers before and $unannotated after"
}

# SPARE CELLS
# Spare cells serve no function and must never join a chain.
proc is_spare {name} {
  global spare_pattern
  expr {$spare_pattern ne "" && [string match $spare_pattern $name]}
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

proc save_design {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
}

# Cells of each unit, by the first level of the instance name
proc report_units {file} {
  global units
  set block [ord::get_db_block]
  set counts [dict create]
  set areas [dict create]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} { continue }
    set top [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
    set unit "Other"
    foreach {name patterns} $units {
      foreach pattern $patterns {
        if {[string match $pattern $top]} { set unit $name }
      }
    }
    if {![dict exists $counts $unit]} {
      dict set counts $unit 0
      dict set areas $unit 0.0
    }
    dict incr counts $unit
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict set areas $unit [expr {[dict get $areas $unit] + $area}]
  }
  set channel [open $file w]
  puts $channel [format "%-22s %8s %10s" unit cells area_um2]
  set total 0
  set total_area 0.0
  foreach {name patterns} [concat $units {Other {}}] {
    if {![dict exists $counts $name]} { continue }
    puts $channel [format "%-22s %8d %10.1f" $name [dict get $counts $name] [dict get $areas $name]]
    incr total [dict get $counts $name]
    set total_area [expr {$total_area + [dict get $areas $name]}]
  }
  puts $channel [format "%-22s %8d %10.1f" total $total $total_area]
  close $channel
}

# Share of each threshold flavour among the standard cells
proc report_flavours {file} {
  set counts [dict create L 0 SL 0 R 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} { continue }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  set channel [open $file w]
  dict for {flavour count} $counts {
    puts $channel [format "%-4s %8d %6.1f %%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
  }
  close $channel
}

# Setup and hold, worst and total negative slack at each corner
proc report_corner_slacks {file} {
  set channel [open $file w]
  puts $channel [format "%-8s %12s %12s %12s %12s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach scene [sta::scenes] {
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts $channel [format "%-8s %12.2f %12.2f %12.2f %12.2f" [$scene name] {*}$figures]
  }
  close $channel
}

# Worst hold slack of each endpoint class, with the count of endpoints under
# each of a few bounds
proc report_hold_classes {file} {
  set classes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} { lappend pins [[$iterm getMTerm] getName] }
      }
      set pairs [lmap pin $pins { list "SRAM input" $pin }]
    } elseif {[regexp {^(SDF|DFF|DLL)} $master]} {
      set pairs {{"flop data input" D} {"scan input" SI}}
    } else {
      continue
    }
    foreach pair $pairs {
      lassign $pair class pin_name
      set pin [get_pins -quiet "[$inst getName]/$pin_name"]
      if {$pin eq ""} { continue }
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack] || $slack > 1e6} { continue }
      dict lappend classes $class $slack
    }
  }
  set channel [open $file w]
  puts $channel [format "%-16s %8s %10s %8s %8s %8s" class ends worst_ps "<0" "<10" "<16"]
  set summary {}
  dict for {class slacks} $classes {
    set counts {}
    foreach bound {0 10 16} {
      lappend counts [llength [lmap value $slacks { if {$value < $bound} { set value } else { continue } }]]
    }
    set worst [tcl::mathfunc::min {*}$slacks]
    puts $channel [format "%-16s %8d %10.1f %8d %8d %8d" $class [llength $slacks] $worst {*}$counts]
    lappend summary [format "%s %.1f ps" $class $worst]
  }
  close $channel
  return [join $summary ", "]
}

# Cells added by the flow inside a region join its group, or legalization
# would push them out of it.
proc join_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} { continue }
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  # With region_join_reach, a cell left on a macro or its halo joins the
  # nearest region within that reach, whose rows legalization then takes it
  # to, and not the nearest rows outside every region.
  global region_join_reach macro_halo
  set reach [expr {round($region_join_reach * [$block getDbUnitsPerMicron])}]
  set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  set keep_outs {}
  if {$reach > 0} {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} { continue }
      set box [$inst getBBox]
      lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} { continue }
    if {![$inst isPlaced] || [$inst isFixed]} { continue }
    lassign [$inst getLocation] x y
    set found ""
    foreach box $boxes {
      lassign $box x_low y_low x_high y_high group
      if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
        set found $group
        break
      }
    }
    if {$found eq "" && $reach > 0} {
      set stranded 0
      foreach keep_out $keep_outs {
        lassign $keep_out x_low y_low x_high y_high
        if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} { set stranded 1; break }
      }
      if {$stranded} {
        set nearest $reach
        foreach box $boxes {
          lassign $box x_low y_low x_high y_high group
          set distance [expr {max($x_low - $x, 0, $x - $x_high) + max($y_low - $y, 0, $y - $y_high)}]
          if {$distance <= $nearest} {
            set nearest $distance
            set found $group
          }
        }
      }
    }
    if {$found ne ""} {
      $found addInst $inst
      incr joined
    }
  }
  puts "regions: $joined added cells joined a region"
}

# REFERENCE ABSTRACT
# The obstructions of another release's abstract, as a dict of layer to
# boxes {x0 y0 x1 y1} in database units. A grade that drops into that
# release's slot keeps its pin windows, which are the die less these boxes.
proc reference_obstructions {lef} {
  if {![file exists $lef] || [file size $lef] == 0} {
    error "reference abstract $lef is missing or empty"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set start [string first "\n  OBS\n" $text]
  if {$start < 0} {
    error "reference abstract $lef has no OBS section"
  }
  set boxes [dict create]
  set layer ""
  foreach line [split [string range $text $start end] \n] {
    if {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
      dict set boxes $layer {}
    } elseif {[regexp {^\s*RECT\s+(-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) ;\s*$} $line -> x0 y0 x1 y1]} {
      if {$layer eq ""} { error "reference abstract $lef has a RECT before any LAYER" }
      dict lappend boxes $layer [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    } elseif {[regexp {^\s*END\s*$} $line]} {
      break
    } elseif {[string trim $line] ni {"" OBS}} {
      error "reference abstract $lef: unparsed line '$line'"
    }
  }
  return $boxes
}

# Whether a box lies clear of every obstruction of a layer
proc clear_of {box layer obstructions} {
  if {![dict exists $obstructions $layer]} { return 0 }
  lassign $box ax0 ay0 ax1 ay1
  foreach other [dict get $obstructions $layer] {
    lassign $other bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} { return 0 }
  }
  return 1
}

# The window of a pin box on a layer: the box grown by the layer's spacing,
# and above the pin's own layer by two pitches more, within the die.
proc pin_window {box pin_layer layer} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set reach [$tech_layer getSpacing]
  if {$layer ne $pin_layer} { incr reach [expr {2 * [$tech_layer getPitch]}] }
  set die [[ord::get_db_block] getDieArea]
  lassign $box x0 y0 x1 y1
  list [expr {max($x0 - $reach, [$die xMin])}] [expr {max($y0 - $reach, [$die yMin])}] \
       [expr {min($x1 + $reach, [$die xMax])}] [expr {min($y1 + $reach, [$die yMax])}]
}

# CELLS HELD IN PLACE
# Clock roots and other cells placed by hand. Each cell is put on the
# nearest free site of its row and held there.
proc fix_cell_at {name x y} {
  global dbu
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no instance $name"
  }
  set width [[$inst getMaster] getWidth]
  set target_x [expr {round($x * $dbu)}]
  set target_y [expr {round($y * $dbu)}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $target_x || [$box xMax] < $target_x + $width} { continue }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    error "floorplan: no row under $name at $x $y"
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [$row getSpacing]
  set column [expr {[$box xMin] + (($target_x - [$box xMin]) / $site) * $site}]
  while {$column + $width <= [$box xMax]} {
    set free 1
    foreach other [$block getInsts] {
      if {$other eq $inst || ![$other isPlaced]} { continue }
      set other_box [$other getBBox]
      if {[$other_box xMin] < $column + $width && $column < [$other_box xMax] &&
          [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
        set free 0
        break
      }
    }
    if {$free} { break }
    incr column $site
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $column [$box yMin]
  $inst setPlacementStatus FIRM
}

proc pin_location {port} {
  global dbu
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
