set with_hold_corner 1
source [file join [file dirname [info script]] lib.tcl]

load_design place
set block [ord::get_db_block]

# The platform's clock wire value (51 ohm/um) is far above M5's, on which the
# tree's long wires run.
set_wire_rc -clock -layer M5

# SRAM CLOCKS
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off before the tree is
# built and hung on the register tree afterwards.
# With macro_clock_hang 0 they stay on the tree as sinks.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {!$macro_clock_hang || ![[$inst getMaster] isBlock]} { continue }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }
  lappend sram_clocks [list $inst [$net getName]]
  $pin disconnect
}

# ROOT CELLS
# clock_root_masters may give the clock muxes and root gates stronger or
# faster cells of the same function before the tree is built.
foreach {name master_name} $clock_root_masters {
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "cts: cannot make $name a $master_name"
  }
  $inst swapMaster $master
}

# TREE
estimate_parasitics -placement
unset_dont_use [get_lib_cells $repair_only]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew
set_dont_use [get_lib_cells $repair_only]

# Each macro gets its own driver, fed from the input net of a leaf driver of
# its own clock, so it sees the registers' insertion. The leaf is chosen
# whose input net passes nearest to the macro's clock pin, as that is where
# the extra wire goes.
proc leaf_drivers {net_name} {
  set block [ord::get_db_block]
  set leaves {}
  set pending [list [$block findNet $net_name]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {![[$inst getMaster] isCore] || [[$iterm getMTerm] getName] ne "A"} { continue }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} { continue }
      set drives_registers 0
      foreach load [$output getITerms] {
        set load_master [[$load getInst] getMaster]
        if {[[$load getMTerm] getName] eq "CLK" && [$load_master findMTerm GCLK] eq "NULL"} {
          set drives_registers 1
        }
      }
      if {$drives_registers} {
        lappend leaves $inst
      } else {
        lappend pending $output
      }
    }
  }
  return $leaves
}

# Distance from a point to the nearest pin of a net, and that pin's place
proc net_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $pin_x $pin_y] }
  }
  return $best
}

set macro_driver [[ord::get_db] findMaster $clock_root_buffer]
set hung 0
foreach entry $sram_clocks {
  lassign $entry macro net_name
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set leaves [leaf_drivers $net_name]
  if {[llength $leaves] == 0} {
    $pin connect [$block findNet $net_name]
    continue
  }
  set nearest ""
  set best ""
  foreach leaf $leaves {
    set found [net_distance [[$leaf findITerm A] getNet] $pin_x $pin_y]
    if {$nearest eq "" || [lindex $found 0] < [lindex $best 0]} {
      set nearest $leaf
      set best $found
    }
  }
  # A macro far from every leaf is fed one level higher in the tree, by two
  # drivers: one beside the net that feeds the nearest leaf net's driver, and
  # one beside the macro. The skipped level pays for the extra driver and the
  # wire, and the long wire carries neither a leaf net's loads nor the
  # macro's large clock pin.
  lassign $best distance tap_x tap_y
  set net [[$nearest findITerm A] getNet]
  set places [list [list $pin_x $pin_y]]
  if {$distance > $macro_repeat_distance * [$block getDbUnitsPerMicron]} {
    set upper "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set upper [[[$iterm getInst] findITerm A] getNet] }
    }
    if {$upper ne "NULL"} {
      set net $upper
      lassign [net_distance $net $pin_x $pin_y] distance tap_x tap_y
    }
    set places [list [list $tap_x $tap_y] [list $pin_x $pin_y]]
  }
  incr hung
  set core [$block getCoreArea]
  foreach place $places {
    lassign $place x y
    # With macro_driver_clearance, the driver beside the macro stands that
    # far out from the macro's pin edge, on the rows of the channel that its
    # pins face, and not wherever legalization takes it from the halo.
    if {$macro_driver_clearance ne "" && $place eq [lindex $places end]} {
      set box [$macro getBBox]
      set clearance [expr {round($macro_driver_clearance * [$block getDbUnitsPerMicron])}]
      if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
        set x [expr {[$box xMax] + $clearance}]
      } else {
        set x [expr {[$box xMin] - $clearance - [$macro_driver getWidth]}]
      }
    }
    set name "sram_clock_${hung}_[lsearch -exact $places $place]"
    set driver [odb::dbInst_create $block $macro_driver $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $output
    set x [expr {max([$core xMin], min([$core xMax] - [$macro_driver getWidth], int($x)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$macro_driver getHeight], int($y)))}]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    set net $output
  }
  $pin connect $net
}
puts "cts: [llength $sram_clocks] macro clock pins, $hung on copies of leaf drivers"
connect_supplies

# LEGALIZE
set_propagated_clock [all_clocks]
join_regions
detailed_placement

# Port budgets count from the mean clock arrival once the tree is built, so
# the constraints are read again before setup is repaired. The new clock nets
# are estimated first, since the reference register is chosen by arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TRIAL TREE
# The trial tree stage (flow/trial_tree.tcl) stops here and reports the
# tree as built on the placement.
if {[info exists trial_tree] && $trial_tree} {
  return
}

# SCAN CHAINS
# With scan_restitch, the chains are stitched again in the order of the
# tree's arrivals, before hold is repaired.
if {$scan_restitch} {
  source [file join [file dirname [info script]] scan.tcl]
  restitch_scan_chains $build/reports/scan_chains.tsv $build/reports/scan_chains_cts.tsv
  connect_supplies
  join_regions
  detailed_placement
  estimate_parasitics -placement
}

# LANE DELAYS
# Each rx lane gets a chain of the tree's own buffer type ahead of its two
# capture flops, as long as the rx clock path at SS, so that data and clock
# track across corners. All lanes start with the same chain, which is then
# set to the length that brings their mean offset nearest zero. The chains
# are left alone by every later repair.
source [file join [file dirname [info script]] lanes.tcl]
set lane_master [[ord::get_db] findMaster $lane_cell]

proc lane_average {offsets} {
  set sums [dict create]
  foreach entry $offsets {
    dict lappend sums [lindex $entry 0] [lindex $entry 6]
  }
  set averages [dict create]
  dict for {port values} $sums {
    dict set averages $port [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $averages
}

proc lane_capture_pins {port_name} {
  set block [ord::get_db_block]
  set index [expr {$port_name eq "rx_frame" ? 12 : [string trim [string range $port_name 7 end] {[]}]}]
  set pins {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach edge {rise fall} {
      if {[string first "u_capture.u_rx_ddr.${edge}_capture\[$index\]" $name] == 0} {
        lappend pins [$inst findITerm D]
      }
    }
  }
  if {[llength $pins] != 2} {
    error "cts: lane $port_name has [llength $pins] capture flops"
  }
  return $pins
}

# Puts a chain of count cells between a lane's net and its capture pins,
# replacing any chain it had.
proc set_lane_chain {port_name count} {
  global lane_master lane_sources
  set block [ord::get_db_block]
  set lane [string map {[ _ ] {}} $port_name]
  set pins [lane_capture_pins $port_name]
  if {![dict exists $lane_sources $port_name]} {
    dict set lane_sources $port_name [[lindex $pins 0] getNet]
  }
  set source [dict get $lane_sources $port_name]
  foreach pin $pins { $pin disconnect }
  for {set index 0} {[set inst [$block findInst "lane_delay_${lane}_$index"]] ne "NULL"} {incr index} {
    set net [$block findNet "lane_delay_${lane}_${index}_y"]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  lassign [[lindex $pins 0] getAvgXY] found x y
  set net $source
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $lane_master "lane_delay_${lane}_$index"]
    set output [odb::dbNet_create $block "lane_delay_${lane}_${index}_y"]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set net $output
  }
  foreach pin $pins { $pin connect $net }
}

proc measure_lanes {} {
  global flow_sdc
  estimate_parasitics -placement
  set averages [lane_average [lane_offsets max ss]]
  read_sdc $flow_sdc
  set_propagated_clock [all_clocks]
  return $averages
}

set lane_sources [dict create]
set averages [measure_lanes]
set ports [dict keys $averages]
set before [expr {[tcl::mathop::+ {*}[dict values $averages]] / [llength $ports]}]
set count [expr {max(1, round(-$before / $lane_cell_delay))}]
foreach port $ports { set_lane_chain $port $count }
connect_supplies
join_regions
detailed_placement

set averages [measure_lanes]
set after [expr {[tcl::mathop::+ {*}[dict values $averages]] / [llength $ports]}]
set cell_delay [expr {($after - $before) / $count}]
if {$cell_delay < 2.0} {
  error "cts: lane chains of $count cells moved the lanes by [format %.1f [expr {$after - $before}]] ps"
}
# Lanes differ by a few ps, so rounding each lane alone split them between
# two lengths, a whole cell (about 24 ps) apart, whenever the mean fell near
# half a cell. They share one length, and only a lane more than three
# quarters of a cell off it gets its own.
set mean [expr {[tcl::mathop::+ {*}[dict values $averages]] / [llength $ports]}]
set common [expr {max(1, $count + round(-$mean / $cell_delay))}]
set counts [dict create]
foreach port $ports {
  set residual [expr {[dict get $averages $port] + ($common - $count) * $cell_delay}]
  set own [expr {abs($residual) > 0.75 * $cell_delay ? round(-$residual / $cell_delay) : 0}]
  dict set counts $port [expr {max(1, $common + $own)}]
  set_lane_chain $port [dict get $counts $port]
}
connect_supplies
join_regions
detailed_placement

set averages [measure_lanes]
set report [open $build/reports/cts_lanes.rpt w]
puts $report "rx lanes at SS on placement wires, late arrivals, data minus clock averaged over both flops and both transitions"
puts $report [format "cell %s, %.1f ps a cell, %.1f ps before the chains" $lane_cell $cell_delay $before]
foreach port [lsort -dictionary $ports] {
  puts $report [format "%-12s %3d cells %8.1f ps" $port [dict get $counts $port] [dict get $averages $port]]
}
close $report

set block [ord::get_db_block]
foreach port $ports {
  set lane [string map {[ _ ] {}} $port]
  for {set index 0} {[set inst [$block findInst "lane_delay_${lane}_$index"]] ne "NULL"} {incr index} {
    set_dont_touch [list [$inst getName] "lane_delay_${lane}_${index}_y"]
  }
  set_dont_touch [list [[dict get $lane_sources $port] getName]]
}
estimate_parasitics -placement

# SETUP REPAIR
unset_dont_use [get_lib_cells $repair_only]
repair_timing -setup -setup_margin $setup_margin -few_cells
set_dont_use [get_lib_cells $repair_only]
join_regions
detailed_placement
estimate_parasitics -placement

# HOLD REPAIR
# Both corners are loaded, so hold is repaired where it is worst, at FF.
# SLVT stays barred, because hold needs no faster cells. Ends that already
# meet the margin get no padding, which would otherwise double the delay cells.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -hold_missed_only
set_dont_use [get_lib_cells $hold_cells]
join_regions
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
source [file join [file dirname [info script]] report_clock.tcl]
report_cts > $build/reports/cts_tree.rpt
report_clock_skew > $build/reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 > $build/reports/cts_setup.rpt
report_checks -path_delay min -scenes $hold_corner -group_path_count 10 > $build/reports/cts_hold.rpt
report_worst_slack -max > $build/reports/cts_wns.rpt
report_tns >> $build/reports/cts_wns.rpt
report_corner_slacks $build/reports/cts_slack.rpt
report_flavours $build/reports/cts_flavours.rpt
report_units $build/reports/cts_units.rpt

save_design cts
