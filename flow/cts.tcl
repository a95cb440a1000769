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
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }
  lappend sram_clocks [list $inst [$net getName]]
  $pin disconnect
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

proc net_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < $best} { set best $distance }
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
  set best 0
  foreach leaf $leaves {
    set distance [net_distance [[$leaf findITerm A] getNet] $pin_x $pin_y]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set name "sram_clock_[incr hung]"
  set driver [odb::dbInst_create $block $macro_driver $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$driver findITerm A] connect [[$nearest findITerm A] getNet]
  [$driver findITerm Y] connect $output
  $pin connect $output
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$macro_driver getWidth], $pin_x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$macro_driver getHeight], $pin_y))}]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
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
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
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
