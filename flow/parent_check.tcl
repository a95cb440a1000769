source [file join [file dirname [info script]] config.tcl]

set platform $::env(PLATFORM_DIR)
set build    $::env(FLOW_BUILD)
set top      $::env(DESIGN_TOP)
set step     $::env(PARENT_STEP)
set corner   $::env(FLOW_CORNER)
set views    $build/views
set parent_dir $views/parent
file mkdir $parent_dir
set_thread_count $thread_count

set parent   ${top}_parent
set instance u_$top
set margin   20.0                           ;# um of parent around the block
set stack_spacing 0.5                       ;# um between pins reached from above
set ring_gap 0.05                           ;# um between the block and the blocked ring
set function_sdc [file normalize [expr {[info exists ::env(PARENT_SDC)] ? $::env(PARENT_SDC) : {constraints/mrc_func.sdc}}]]
set referenced_clocks {hclk core_clk}
set reset_ports {core_rst_n rx_rst_n}

proc corner_libraries {corner} {
  global platform vt_flavours
  set tag [string toupper $corner]
  set files {}
  foreach flavour $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*.lib*]] 0]
    }
  }
  return $files
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Ports of the block as {name direction width}, from its timing model
proc model_ports {library} {
  global top
  set ports {}
  foreach pin [get_lib_pins $library/$top/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      if {[dict exists $ports $base]} {
        dict set ports $base width [expr {max([dict get $ports $base width], $bit + 1)}]
      } else {
        dict set ports $base [dict create direction $direction width [expr {$bit + 1}]]
      }
    } else {
      dict set ports $name [dict create direction $direction width 0]
    }
  }
  return $ports
}

# The parent holds the block alone, each of its ports wired to a parent port
# of the same name.
proc write_parent_netlist {file ports} {
  global parent top instance
  set channel [open $file w]
  puts $channel "module $parent ([join [dict keys $ports] {, }]);"
  dict for {name port} $ports {
    set direction [expr {[dict get $port direction] eq "output" ? "output" : "input"}]
    set width [dict get $port width]
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $channel "  $direction $range$name;"
  }
  set connections [lmap name [dict keys $ports] { format ".%s(%s)" $name $name }]
  puts $channel "  $top $instance ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
}

# PORT SLACKS
proc write_port_slacks {file ports} {
  set channel [open $file w]
  puts $channel "port\tsetup_ps\thold_ps"
  foreach port $ports {
    set name [get_full_name $port]
    if {[get_property $port direction] ni {input output} || [llength [get_clocks -quiet $name]]} { continue }
    puts $channel "$name\t[get_property $port slack_max]\t[get_property $port slack_min]"
  }
  close $channel
}

proc read_port_slacks {file} {
  set slacks [dict create]
  set channel [open $file r]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] port setup hold
    dict set slacks $port [list $setup $hold]
  }
  close $channel
  return $slacks
}

proc timed {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1e9}
}

# Differences, model minus block, over the ports that both time. The
# asynchronous resets are bounded by a maximum delay in the block, which the
# model does not keep, so they are listed apart.
proc compare_port_slacks {block_file model_file} {
  global corner reset_ports model_excess_limit model_excess_exempt
  set block [read_port_slacks $block_file]
  set model [read_port_slacks $model_file]
  if {[lsort [dict keys $block]] ne [lsort [dict keys $model]]} {
    error "parent: the ports of $block_file and $model_file differ"
  }
  foreach side {setup hold} index {0 1} {
    set differences {}
    set block_worst ""
    set model_worst ""
    set one_sided {}
    set resets {}
    dict for {port pair} $block {
      set block_slack [lindex $pair $index]
      set model_slack [lindex [dict get $model $port] $index]
      set block_timed [timed $block_slack]
      set model_timed [timed $model_slack]
      if {$block_timed != $model_timed} {
        lappend one_sided $port
        continue
      }
      if {!$block_timed} { continue }
      set difference [expr {$model_slack - $block_slack}]
      if {$port in $reset_ports} {
        lappend resets [format "%s %.1f ps" $port $difference]
        continue
      }
      lappend differences [list $difference $port $block_slack $model_slack]
      if {$block_worst eq "" || $block_slack < $block_worst} { set block_worst $block_slack }
      if {$model_worst eq "" || $model_slack < $model_worst} { set model_worst $model_slack }
    }
    if {[llength $one_sided]} {
      error "parent: $corner $side timed on one side only at [join $one_sided {, }]"
    }
    if {[llength $differences] == 0} {
      error "parent: no port timed for $side at $corner"
    }
    set sorted [lsort -real -index 0 $differences]
    lassign [lindex $sorted 0] low low_port
    lassign [lindex $sorted end] high high_port
    puts [format "parent: %s %-5s %3d ports, worst slack block %.1f ps, model %.1f ps, model minus block %.1f (%s) to %.1f ps (%s)" \
      $corner $side [llength $differences] $block_worst $model_worst $low $low_port $high $high_port]
    if {[llength $resets]} {
      puts "parent: $corner $side model minus block at the reset pins: [join $resets {, }]"
    }

    # MODEL EXCESS
    # With model_excess_limit, the model may read at most that many ps more
    # slack than the block at any port but those of model_excess_exempt,
    # whose excess the integration notes give.
    if {$model_excess_limit ne ""} {
      set over {}
      set exempt_worst ""
      foreach entry $differences {
        lassign $entry difference port
        set exempt 0
        foreach pattern $model_excess_exempt {
          if {[string match $pattern $port]} { set exempt 1 }
        }
        if {$exempt} {
          if {$exempt_worst eq "" || $difference > [lindex $exempt_worst 0]} { set exempt_worst [list $difference $port] }
        } elseif {$difference > $model_excess_limit} {
          lappend over [format "%s %.1f ps" $port $difference]
        }
      }
      if {[llength $over]} {
        error "parent: $corner $side the model reads more than $model_excess_limit ps over the block at [llength $over] ports: [join [lrange $over 0 9] {, }]"
      }
      set exempt_text [expr {$exempt_worst eq "" ? "none timed" : [format "at most %.1f ps (%s)" {*}$exempt_worst]}]
      puts [format "parent: %s %-5s every port within %.1f ps of the block but %s, %s" \
        $corner $side $model_excess_limit $model_excess_exempt $exempt_text]
    }
  }
}

# Port budgets given against a reference pin inside the block. The parent
# has no such pin, so each budget is moved by the pin's arrival: late for an
# input's maximum and an output's minimum, early otherwise.
proc with_reference_latency {file} {
  rename set_input_delay parent_set_input_delay
  rename set_output_delay parent_set_output_delay
  proc at_mean_arrival {clock} { list -clock $clock -reference $clock }
  proc set_input_delay {args} { shift_budget input $args }
  proc set_output_delay {args} { shift_budget output $args }
  set channel [open $file r]
  set text [regsub -all -line {^source /opt/signoff/sdc.tcl$} [read $channel] {}]
  close $channel
  set failed [catch {uplevel #0 $text} message]
  rename set_input_delay {}
  rename set_output_delay {}
  rename parent_set_input_delay set_input_delay
  rename parent_set_output_delay set_output_delay
  if {$failed} { error $message }
}

proc shift_budget {kind arguments} {
  global reference_latency
  set index [lsearch $arguments -reference]
  if {$index < 0} {
    return [parent_set_${kind}_delay {*}$arguments]
  }
  set clock [lindex $arguments $index+1]
  set arguments [lreplace $arguments $index $index+1]
  set bound [expr {"-min" in $arguments ? "min" : "max"}]
  set edge [expr {($kind eq "input") == ($bound eq "max") ? "late" : "early"}]
  set latency [dict get $reference_latency $clock $edge]
  set position [lsearch -regexp $arguments {^-?[0-9.]+$}]
  set delay [lindex $arguments $position]
  set delay [expr {$kind eq "input" ? $delay + $latency : $delay - $latency}]
  parent_set_${kind}_delay {*}[lreplace $arguments $position $position $delay]
}

switch $step {
  route {
    # ABSTRACT IN A PARENT
    # Mode edge brings every signal pin a wire on its own layer from the
    # parent's edge. Mode above blocks M1 to M7 around the block, and brings
    # pins that the abstract leaves open to M7 a wire on M8 or M9, which must
    # come down onto the pin. Mode supply joins the block's M7 straps to M8
    # straps of the parent.
    set mode $::env(PARENT_ROUTE)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $views/$top.lef
    read_liberty $views/${top}_$corner.lib
    set ports [model_ports ${top}_$corner]
    write_parent_netlist $parent_dir/$parent.v $ports
    read_verilog $parent_dir/$parent.v
    link_design $parent

    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $top]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    initialize_floorplan -site $site \
      -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
      -core_area [list [expr {$margin / 2}] [expr {$margin / 2}] [expr {$width + 1.5 * $margin}] [expr {$height + 1.5 * $margin}]]
    make_tracks
    place_macro -macro_name $instance -location [list $margin $margin] -orientation R0
    set inst [$block findInst $instance]
    lassign [$inst getLocation] offset_x offset_y
    set die [$block getDieArea]
    set die_width [$die xMax]
    set die_height [$die yMax]

    set obstructions {}
    foreach obstruction [$master getObstructions] {
      lappend obstructions [list [[$obstruction getTechLayer] getName] \
        [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]]
    }
    set stack {M4 M5 M6 M7}
    set tested 0
    set stack_centers {}
    set stack_distance [expr {round($stack_spacing * $dbu)}]
    set left_out 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} { continue }
      set name [$mterm getName]
      set mpin [lindex [$mterm getMPins] 0]
      set shape [lindex [$mpin getGeometry] 0]
      set layer [[$shape getTechLayer] getName]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      # A pin counts as open from above where the abstract's windows, two
      # pitches wider than the pin on each upper layer, are free. Via stacks
      # on neighbouring pins, 0.096 um apart, cannot all pass M6 to M9 at
      # once, so mode above takes pins at least a set distance apart.
      lassign $box x0 y0 x1 y1
      set open 1
      foreach upper [lrange $stack [expr {[lsearch $stack $layer] + 1}] end] {
        set upper_layer [$tech findLayer $upper]
        set reach [expr {[$upper_layer getSpacing] + 2 * [$upper_layer getPitch]}]
        set window [list [expr {max($x0 - $reach, 0)}] [expr {max($y0 - $reach, 0)}] \
                         [expr {min($x1 + $reach, [$master getWidth])}] [expr {min($y1 + $reach, [$master getHeight])}]]
        foreach item $obstructions {
          lassign $item obstruction_layer obstruction_box
          if {$obstruction_layer eq $upper && [overlaps $window $obstruction_box]} { set open 0 }
        }
      }
      set crowded 0
      foreach center $stack_centers {
        if {abs([lindex $center 0] - $x0) + abs([lindex $center 1] - $y0) < $stack_distance} { set crowded 1 }
      }
      set net [[$inst findITerm $name] getNet]
      if {$mode eq "supply" || ($mode eq "above" && (!$open || $crowded))} {
        [$inst findITerm $name] disconnect
        foreach bterm [$net getBTerms] { odb::dbBTerm_destroy $bterm }
        odb::dbNet_destroy $net
        incr left_out
        continue
      }
      incr tested
      lappend stack_centers [list $x0 $y0]

      # The parent pin lies on the die edge in line with the block's pin.
      set x [expr {($x0 + $x1) / 2 + $offset_x}]
      set y [expr {($y0 + $y1) / 2 + $offset_y}]
      if {$x0 == 0} {
        set x 0
        set side horizontal
      } elseif {$x1 == [$master getWidth]} {
        set x $die_width
        set side horizontal
      } elseif {$y0 == 0} {
        set y 0
        set side vertical
      } else {
        set y $die_height
        set side vertical
      }
      if {$mode eq "above"} {
        set layer [expr {$side eq "horizontal" ? "M8" : "M9"}]
      }
      set pin_width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
      set size [expr {$side eq "horizontal" ? [list 0.2 $pin_width] : [list $pin_width 0.2]}]
      place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -pin_size $size
    }
    puts "parent: mode $mode, $tested signal pins wired to the parent, $left_out left out"

    # The ring leaves a gap too narrow for a via, so that each via stack
    # lands on the pin. It counts as minimum-width metal, as the abstract's
    # obstructions do.
    if {$mode eq "above"} {
      if {$tested == 0} {
        error "parent: the abstract leaves no signal pin open from above"
      }
      set gap [expr {round($ring_gap * $dbu)}]
      set left [expr {$offset_x - $gap}]
      set lower [expr {$offset_y - $gap}]
      set right [expr {$offset_x + [$master getWidth] + $gap}]
      set upper [expr {$offset_y + [$master getHeight] + $gap}]
      set ring [list [list 0 0 $die_width $lower] [list 0 $upper $die_width $die_height] \
                     [list 0 0 $left $die_height] [list $right 0 $die_width $die_height]]
      foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        set tech_layer [$tech findLayer $layer]
        foreach box $ring {
          set obstruction [odb::dbObstruction_create $block $tech_layer {*}$box]
          $obstruction setEffectiveWidth [$tech_layer getWidth]
        }
      }
    }

    if {$mode eq "supply"} {
      # PARENT SUPPLY
      add_global_connection -net VDD -inst_pattern $instance -pin_pattern {^VDD$} -power
      add_global_connection -net VSS -inst_pattern $instance -pin_pattern {^VSS$} -ground
      global_connect
      set_voltage_domain -power VDD -ground VSS
      define_pdn_grid -name parent -starts_with POWER
      add_pdn_stripe -grid parent -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0 -starts_with POWER
      add_pdn_stripe -grid parent -layer M9 -width 1.6 -spacing 3.8 -pitch 21.6 -offset 2.0 -starts_with POWER
      add_pdn_connect -grid parent -layers {M8 M9}
      define_pdn_grid -macro -name block -instances $instance -starts_with POWER -grid_over_boundary
      add_pdn_connect -grid block -layers {M7 M8}
      pdngen
    }

    # ROUTES
    set_routing_layers -signal M2-M9
    global_route -allow_congestion
    set report $parent_dir/route_${mode}_drc.rpt
    detailed_route -output_drc $report
    set violations 0
    if {[file exists $report]} {
      set channel [open $report r]
      set violations [regexp -all -line {^violation type} [read $channel]]
      close $channel
    }
    # The router's own report leaves out the supply wires, so the whole parent
    # is checked once more.
    set checked $parent_dir/route_${mode}_check.rpt
    drt::check_drc -output_file $checked
    if {[file exists $checked]} {
      set channel [open $checked r]
      incr violations [regexp -all -line {^violation type} [read $channel]]
      close $channel
    }
    set opens [check_wiring]
    puts "parent: mode $mode, $violations routing violations, $opens wiring faults"
    if {$violations > 0 || $opens > 0} {
      error "parent: the abstract did not route in mode $mode"
    }
    write_def $parent_dir/route_$mode.def
  }

  block {
    # BLOCK AT ITS PORTS
    # The sign-off constraints of mode func on the routed database and the
    # corner's SPEF. The arrival at each reference pin of the port budgets is
    # kept for the parent.
    set ::env(FLOW_SDC) $function_sdc
    source [file join [file dirname [info script]] lib.tcl]
    read_db $build/final.odb
    read_spef $views/${top}_$corner.spef
    set ::clock_tree_built 1
    read_sdc $function_sdc
    set_propagated_clock [get_clocks -filter {is_virtual == false}]

    set channel [open $parent_dir/latency_$corner.tcl w]
    # The core period of the mode's constraints, for the parent's clocks
    puts $channel [list set mrc_core_period [get_property [get_clocks core_clk] period]]
    foreach clock $referenced_clocks {
      set reference [dict get [at_mean_arrival $clock] -reference_pin]
      set late [get_property $reference arrival_max_rise]
      set early [get_property $reference arrival_min_rise]
      puts $channel [list dict set reference_latency $clock [dict create late $late early $early pin [get_full_name $reference]]]
    }
    close $channel
    write_port_slacks $parent_dir/block_$corner.tsv [get_ports *]
  }

  model {
    # MODEL IN THE PARENT
    # The port budgets of mode func, each reference pin replaced by the
    # arrival that the block's own timing gave it. The model's arcs carry the
    # derates already, so the block instance takes none here. The clocks are
    # propagated, because with an ideal clock the timer takes the model's
    # clock tree path off its arcs.
    foreach file [concat [corner_libraries $corner] [list $views/${top}_$corner.lib]] {
      read_liberty $file
    }
    set ports [model_ports ${top}_$corner]
    write_parent_netlist $parent_dir/$parent.v $ports
    read_verilog $parent_dir/$parent.v
    link_design $parent

    set reference_latency [dict create]
    source $parent_dir/latency_$corner.tcl
    set constraints [file dirname $function_sdc]
    source $constraints/mrc_clocks.sdc
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    source $constraints/mrc_environment.sdc
    # With model_derated_in_parent the block instance takes the parent's
    # derates like any cell, since the model's delay arcs are written at
    # nominal delay: dec_valid's late clock-to-output arc read 482.1 ps
    # against the block's 508.1 ps derated by 5% (run r35).
    if {!$model_derated_in_parent} {
      set_timing_derate -early -cell_delay 1.0 [get_cells $instance]
      set_timing_derate -late -cell_delay 1.0 [get_cells $instance]
      set_timing_derate -early -cell_check 1.0 [get_cells $instance]
      set_timing_derate -late -cell_check 1.0 [get_cells $instance]
    }
    with_reference_latency $constraints/mrc_interfaces.sdc
    source $constraints/mrc_resets.sdc
    source $constraints/mrc_crossings.sdc
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]

    write_port_slacks $parent_dir/model_$corner.tsv [get_ports *]
    compare_port_slacks $parent_dir/block_$corner.tsv $parent_dir/model_$corner.tsv

    with_output_to_variable periods {report_check_types -min_period -violators}
    set period_misses [regexp -all -line {VIOLATED} $periods]
    puts "parent: $corner, $period_misses minimum period checks of the model missed"
    if {$period_misses} { puts $periods }
  }

  default {
    error "parent: unknown PARENT_STEP $step"
  }
}
