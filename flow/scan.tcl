# Scan is built in two steps: the flops become mux-D scan flops after the
# floorplan, and the chains are stitched by location after the first global
# placement. The placer has no scan commands for this kit, so both steps edit
# the database directly.

proc scan_enable_net {} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  if {$port eq "NULL"} {
    error "scan: the design has no scan_en port"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_en]
    $port connect $net
  }
  return $net
}

proc scan_excluded {name} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# FLOP SWAP
# The scan twin has the pins of the plain flop plus SI and SE, which a master
# swap in place does not allow. Each flop is rebuilt under its own name.
# The rebuilt flop is a new instance, outside any region group, unless
# scan_keep_groups puts it back in its flop's group.
proc swap_scan_flops {} {
  global scan_flop_map build scan_keep_groups
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_enable_net]
  set swapped 0
  set excluded {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> cell suffix]} { continue }
    set name [$inst getName]
    if {[is_spare $name]} {
      lappend excluded [list $name $master_name]
      continue
    }
    if {![dict exists $scan_flop_map $cell]} {
      if {[string match DFF* $cell]} { lappend excluded [list $name $master_name] }
      continue
    }
    if {[scan_excluded $name]} {
      lappend excluded [list $name $master_name]
      continue
    }
    set scan_master [$db findMaster [dict get $scan_flop_map $cell]$suffix]
    if {$scan_master eq "NULL"} {
      error "scan: no master [dict get $scan_flop_map $cell]$suffix"
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$scan_keep_groups && $group ne "NULL"} {
      $group addInst $scan_inst
    }
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
  }
  # Flops left out of the chains, such as the reset synchronizers' flops with
  # their asynchronous reset, are listed for the test program.
  set report [open $build/reports/scan_excluded.tsv w]
  puts $report "instance\tcell"
  foreach entry [lsort -index 0 $excluded] { puts $report [join $entry \t] }
  close $report
  puts "scan: $swapped flops swapped to scan flops, [llength $excluded] left out"
  if {$swapped == 0} {
    error "scan: no flop was swapped"
  }
}

# CHAIN ORDER
# The clock domain of a flop is its functional clock, found by timing: the
# scan clock reaches every register through the clock muxes and is left out.
proc flop_domain {inst} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name==CLK"]
  set names {}
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {$name ne "scan_clk"} { lappend names $name }
  }
  if {[llength $names] == 0} { return scan_clk }
  return [lindex [lsort $names] 0]
}

# The net on a flop's output, made if nothing read it before
proc output_net {inst} {
  set pin [$inst findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_qn"]
  }
  return [$pin getNet]
}

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_sync_first_stage {name} {
  global sync_first
  foreach pattern $sync_first {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# A loop through one strip: north along its west half, back south along its
# east half, so that both chain ends lie near the scan pins on the south edge.
proc loop_order {flops} {
  set xs {}
  foreach flop $flops { lappend xs [lindex [flop_center $flop] 0] }
  set xs [lsort -integer $xs]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set north {}
  set south {}
  foreach flop $flops {
    lassign [flop_center $flop] x y
    if {$x < $middle} {
      lappend north [list $y $flop]
    } else {
      lappend south [list $y $flop]
    }
  }
  set order {}
  foreach pair [lsort -integer -index 0 $north] { lappend order [lindex $pair 1] }
  foreach pair [lsort -integer -decreasing -index 0 $south] { lappend order [lindex $pair 1] }
  return $order
}

# LOCKUP LATCHES
# A latch open while the launching clock is low holds the last bit of one
# domain (or edge) for half a cycle, against skew between the two trees.
proc insert_lockup {block master from to chain index} {
  set name "scan_lockup_${chain}_${index}"
  set latch [odb::dbInst_create $block $master $name]
  lassign [flop_center $from] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm D] connect [output_net $from]
  [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
  [$latch findITerm Q] connect $net
  [$to findITerm SI] connect $net
  return $latch
}

# Removes buffers and ties left driving nothing after a port moved away
proc remove_dangling_drivers {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} { return }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set next [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# STITCH
proc stitch_scan_chains {report_file} {
  global scan_chains lockup_cell
  set block [ord::get_db_block]
  set db [ord::get_db]
  set lockup_master [$db findMaster $lockup_cell]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![scan_excluded [$inst getName]] && ![is_spare [$inst getName]]} {
      lappend flops $inst
    }
  }
  set count [llength $flops]
  if {$count < $scan_chains} {
    error "scan: $count scan flops for $scan_chains chains"
  }

  # Strips of equal flop count, west to east
  set keyed {}
  foreach flop $flops {
    lappend keyed [list [lindex [flop_center $flop] 0] $flop]
  }
  set keyed [lsort -integer -index 0 $keyed]

  set report [open $report_file w]
  puts $report "chain\tposition\tinstance\tcell\tdomain"
  set lockups 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set strip {}
    foreach pair [lrange $keyed $first $last] { lappend strip [lindex $pair 1] }

    # Groups by edge and domain: every falling-edge flop ahead of every
    # rising one, and the core domain last. A rising-edge flop followed by a
    # falling-edge one would hand on its new bit in the same cycle, which no
    # lockup latch can stop, so that order must never occur.
    set groups [dict create]
    foreach flop $strip {
      set domain [flop_domain $flop]
      set edge [expr {[string match SDFL* [[$flop getMaster] getName]] ? "fall" : "rise"}]
      set edge_rank [expr {$edge eq "fall" ? 0 : 1}]
      set rank [expr {$domain eq "core_clk" ? 9 : 1}]
      dict lappend groups "$edge_rank $rank $domain $edge" $flop
    }
    set order {}
    set keys {}
    foreach key [lsort [dict keys $groups]] {
      foreach flop [loop_order [dict get $groups $key]] {
        lappend order $flop
        lappend keys $key
      }
    }

    # No chain ends on the first stage of a synchronizer
    set tail [expr {[llength $order] - 1}]
    if {[is_sync_first_stage [[lindex $order $tail] getName]]} {
      for {set index [expr {$tail - 1}]} {$index >= 0} {incr index -1} {
        if {[lindex $keys $index] eq [lindex $keys $tail] && ![is_sync_first_stage [[lindex $order $index] getName]]} {
          set moved [lindex $order $index]
          lset order $index [lindex $order $tail]
          lset order $tail $moved
          break
        }
      }
      if {[is_sync_first_stage [[lindex $order $tail] getName]]} {
        error "scan: chain $chain can only end on a synchronizer"
      }
    }

    # Chain ends
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan: no ports for chain $chain"
    }
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $in_net
    }
    [[lindex $order 0] findITerm SI] connect $in_net

    set position 0
    puts $report "$chain\t$position\t[[lindex $order 0] getName]\t[[[lindex $order 0] getMaster] getName]\t[lrange [lindex $keys 0] 2 end]"
    for {set index 1} {$index < [llength $order]} {incr index} {
      set from [lindex $order [expr {$index - 1}]]
      set to [lindex $order $index]
      lassign [lindex $keys [expr {$index - 1}]] - - from_domain from_edge
      lassign [lindex $keys $index] - - to_domain to_edge
      incr position

      # Rising to rising across domains takes a latch open while the
      # launching clock is low. From a falling edge to a rising one the bit
      # is held for half a cycle anyway.
      if {$from_edge eq "rise" && $to_edge eq "rise" && $from_domain ne $to_domain} {
        set latch [insert_lockup $block $lockup_master $from $to $chain $index]
        puts $report "$chain\t$position\t[$latch getName]\t$lockup_cell\tlockup"
        incr position
        incr lockups
      } elseif {$from_edge eq "fall" && $to_edge eq "fall" && $from_domain ne $to_domain} {
        error "scan: chain $chain changes domain between falling-edge flops, which needs a high-transparent lockup latch"
      } elseif {$from_edge eq "rise" && $to_edge eq "fall"} {
        error "scan: chain $chain passes from a rising-edge to a falling-edge flop"
      } else {
        [$to findITerm SI] connect [output_net $from]
      }
      puts $report "$chain\t$position\t[$to getName]\t[[$to getMaster] getName]\t[lrange [lindex $keys $index] 2 end]"
    }

    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
      $scan_out disconnect
      remove_dangling_drivers $old_net
    }
    $scan_out connect [output_net [lindex $order end]]
  }
  close $report
  puts "scan: $count flops in $scan_chains chains, $lockups lockup latches"
}

# SCAN ENABLE TREE
# Loads are taken in chain order, so each group of consecutive flops is a
# compact cluster. Each level buffers groups of the level below until the
# port drives no more than one group.
proc build_scan_enable_tree {chain_file} {
  global scan_buffer scan_fanout
  set block [ord::get_db_block]
  set enable [scan_enable_net]
  $enable setDoNotTouch 0

  set loads {}
  set channel [open $chain_file r]
  gets $channel
  while {[gets $channel line] >= 0} {
    set name [lindex [split $line \t] 2]
    set inst [$block findInst $name]
    set iterm [$inst findITerm SE]
    if {$iterm ne "NULL"} {
      lappend loads "$name/SE"
    }
  }
  close $channel

  set level 0
  set buffers 0
  while {[llength $loads] > $scan_fanout} {
    set drivers {}
    for {set start 0} {$start < [llength $loads]} {incr start $scan_fanout} {
      set group [lrange $loads $start [expr {$start + $scan_fanout - 1}]]
      set xs 0
      set ys 0
      foreach pin $group {
        set inst [$block findInst [file dirname $pin]]
        lassign [flop_center $inst] x y
        incr xs $x
        incr ys $y
      }
      set dbu [$block getDbUnitsPerMicron]
      set location [list [expr {$xs / [llength $group] / double($dbu)}] [expr {$ys / [llength $group] / double($dbu)}]]
      set buffer [insert_buffer -buffer_cell $scan_buffer -load_pins [get_pins $group] \
        -location $location -buffer_name "scan_en_${level}_" -net_name "scan_en_${level}_"]
      lappend drivers "[get_name $buffer]/A"
      incr buffers
    }
    set loads $drivers
    incr level
  }
  puts "scan: scan_en tree of $level levels, $buffers buffers"
}

# RESTITCH AFTER THE TREE
# With scan_restitch, each chain keeps its flops and its ends, and is
# stitched again once the tree is built. Within each group of one edge and
# domain, the flops go by clock leaf, the leaves in the order of place, and
# within a leaf latest first, so that a capture flop is clocked no later
# than the flop that launches into it; only a change of leaf can break that. Arrivals are
# the scan clock's early ones, with test_mode held at 1.

# Drops the buffers and inverters left driving nothing once a scan input
# moved away. A register's output net stays as it is.
proc remove_dangling_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} { return }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set next [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc clock_arrival {inst edge} {
  set pin [get_pins [$inst getName]/CLK]
  get_property $pin [expr {$edge eq "fall" ? "arrival_min_fall" : "arrival_min_rise"}]
}

# The input that hands a chain's last bit on toward scan_out: the port
# itself, or the first of the buffers between the last element and the port
# that serve the port alone. A buffer that also drives other loads stays on
# the old element's net. The repair can leave a single inverter on the way
# to the port, behind which the old element's net carries the inverse, so
# only a point with an even count of inverters on the port's side is taken.
# The cells beyond it are left without a load and are removed.
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

proc chain_out_attachment {port last} {
  set net [$port getNet]
  set attachment $port
  set chosen $port
  set inverted 0
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq $last} { return $chosen }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { break }
    if {[net_loads $net] != 1} { return $chosen }
    if {[string match INV* [[$driver getMaster] getName]]} { set inverted [expr {!$inverted}] }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set attachment $iterm }
    }
    if {!$inverted} { set chosen $attachment }
    set net [$attachment getNet]
  }
  error "scan: [$port getName] is not reached from [$last getName] through buffers"
}

# Leaves in the loop order of their flops' centres, so that a stitch from
# one leaf to the next stays short: a scan input on a long branch slows the
# launching flop's own functional path.
proc leaf_loop_order {leaves} {
  set centres {}
  dict for {leaf entries} $leaves {
    set xs 0.0
    set ys 0.0
    foreach entry $entries {
      lassign [flop_center [lindex $entry 1]] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    lappend centres [list [expr {$xs / [llength $entries]}] [expr {$ys / [llength $entries]}] $entries]
  }
  set xs [lsort -real [lmap centre $centres { lindex $centre 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set north {}
  set south {}
  foreach centre $centres {
    lassign $centre x y entries
    if {$x < $middle} {
      lappend north [list $y $entries]
    } else {
      lappend south [list $y $entries]
    }
  }
  set order {}
  foreach pair [lsort -real -index 0 $north] { lappend order [lindex $pair 1] }
  foreach pair [lsort -real -decreasing -index 0 $south] { lappend order [lindex $pair 1] }
  return $order
}

proc restitch_scan_chains {chain_file report_file} {
  global scan_chains lockup_cell
  set block [ord::get_db_block]
  set lockup_master [[ord::get_db] findMaster $lockup_cell]

  # CHAINS AS STITCHED
  set members [dict create]
  set lockups {}
  set channel [open $chain_file]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 5} { error "scan: unparsed line in $chain_file: $line" }
    lassign $fields chain position name cell kind
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "scan: $name of $chain_file is not in the design" }
    if {$kind eq "lockup"} {
      lappend lockups $inst
    } else {
      lassign $kind domain edge
      dict lappend members $chain [list $inst $domain $edge]
    }
  }
  close $channel
  if {[dict size $members] != $scan_chains} {
    error "scan: $chain_file holds [dict size $members] chains, not $scan_chains"
  }

  set_case_analysis 1 [get_ports test_mode]

  # UNSTITCH
  set ends [dict create]
  set stale {}
  dict for {chain flops} $members {
    set first [lindex [lindex $flops 0] 0]
    set last [lindex [lindex $flops end] 0]
    set in_net [[$first findITerm SI] getNet]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set attachment [chain_out_attachment $port $last]
    dict set ends $chain [list $in_net $attachment]
    lappend stale [[$attachment getNet] getName]
    foreach entry $flops {
      set pin [[lindex $entry 0] findITerm SI]
      set net [$pin getNet]
      $pin disconnect
      if {$net ne "NULL" && $net ne $in_net} { lappend stale [$net getName] }
    }
    $attachment disconnect
  }
  foreach latch $lockups {
    set net [[$latch findITerm Q] getNet]
    odb::dbInst_destroy $latch
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
  foreach name [lsort -unique $stale] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { remove_dangling_buffers $net }
  }

  # ORDER
  set report [open $report_file w]
  puts $report "chain\tposition\tinstance\tcell\tdomain"
  set lockup_count 0
  set late_stitches 0
  dict for {chain flops} $members {
    set groups [dict create]
    foreach entry $flops {
      lassign $entry inst domain edge
      set edge_rank [expr {$edge eq "fall" ? 0 : 1}]
      set rank [expr {$domain eq "core_clk" ? 9 : 1}]
      dict lappend groups "$edge_rank $rank $domain $edge" $inst
    }
    set order {}
    set keys {}
    set arrivals {}
    foreach key [lsort [dict keys $groups]] {
      set edge [lindex $key 3]
      set leaves [dict create]
      foreach inst [dict get $groups $key] {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list [clock_arrival $inst $edge] $inst]
      }
      foreach cluster [leaf_loop_order $leaves] {
        foreach entry [lsort -real -decreasing -index 0 $cluster] {
          lappend order [lindex $entry 1]
          lappend keys $key
          lappend arrivals [lindex $entry 0]
        }
      }
    }

    # No chain ends on the first stage of a synchronizer, and none hands on
    # from one to a lockup latch, since the stage may feed its second stage
    # alone. Such a stage is swapped with the nearest earlier flop of its
    # domain that is not one.
    for {set tail 0} {$tail < [llength $order]} {incr tail} {
      if {![is_sync_first_stage [[lindex $order $tail] getName]]} { continue }
      if {$tail < [llength $order] - 1} {
        lassign [lindex $keys $tail] - - from_domain from_edge
        lassign [lindex $keys [expr {$tail + 1}]] - - to_domain to_edge
        if {!($from_edge eq "rise" && $to_edge eq "rise" && $from_domain ne $to_domain)} { continue }
      }
      for {set index [expr {$tail - 1}]} {$index >= 0} {incr index -1} {
        if {[lindex $keys $index] eq [lindex $keys $tail] && ![is_sync_first_stage [[lindex $order $index] getName]]} {
          set moved [lindex $order $index]
          lset order $index [lindex $order $tail]
          lset order $tail $moved
          set moved_arrival [lindex $arrivals $index]
          lset arrivals $index [lindex $arrivals $tail]
          lset arrivals $tail $moved_arrival
          break
        }
      }
      if {[is_sync_first_stage [[lindex $order $tail] getName]]} {
        error "scan: chain $chain can only end a domain on a synchronizer"
      }
    }

    # STITCH
    lassign [dict get $ends $chain] in_net attachment
    [[lindex $order 0] findITerm SI] connect $in_net
    set position 0
    puts $report "$chain\t$position\t[[lindex $order 0] getName]\t[[[lindex $order 0] getMaster] getName]\t[lrange [lindex $keys 0] 2 end]"
    for {set index 1} {$index < [llength $order]} {incr index} {
      set from [lindex $order [expr {$index - 1}]]
      set to [lindex $order $index]
      lassign [lindex $keys [expr {$index - 1}]] - - from_domain from_edge
      lassign [lindex $keys $index] - - to_domain to_edge
      incr position
      if {$from_edge eq "rise" && $to_edge eq "rise" && $from_domain ne $to_domain} {
        set latch [insert_lockup $block $lockup_master $from $to $chain $index]
        puts $report "$chain\t$position\t[$latch getName]\t$lockup_cell\tlockup"
        incr position
        incr lockup_count
      } elseif {$from_edge eq "fall" && $to_edge eq "fall" && $from_domain ne $to_domain} {
        error "scan: chain $chain changes domain between falling-edge flops, which needs a high-transparent lockup latch"
      } elseif {$from_edge eq "rise" && $to_edge eq "fall"} {
        error "scan: chain $chain passes from a rising-edge to a falling-edge flop"
      } else {
        [$to findITerm SI] connect [output_net $from]
        if {[lindex $arrivals $index] > [lindex $arrivals [expr {$index - 1}]]} { incr late_stitches }
      }
      puts $report "$chain\t$position\t[$to getName]\t[[$to getMaster] getName]\t[lrange [lindex $keys $index] 2 end]"
    }
    $attachment connect [output_net [lindex $order end]]
  }
  close $report
  unset_case_analysis [get_ports test_mode]

  # A register output that only fed a scan input before is left unread
  foreach name [lsort -unique $stale] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { continue }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} { odb::dbNet_destroy $net }
  }
  puts "scan: chains stitched again after the tree, $lockup_count lockup latches, $late_stitches stitches into a later-clocked flop"
}
