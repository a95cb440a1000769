source [file join [file dirname [info script]] config.tcl]

set platform $::env(PLATFORM_DIR)
set build    $::env(FLOW_BUILD)
set_thread_count $thread_count

# INPUTS
set database      $build/final.odb
set sdc_file      $::env(IDLE_SDC)
set spef_file     $::env(IDLE_SPEF)
set scope         $::env(IDLE_SCOPE)
set limit_pct     $::env(IDLE_LIMIT_PCT)
set min_annotated $::env(IDLE_MIN_ANNOTATED_PCT)
set windows [list idle $::env(IDLE_ACTIVITY) workload $::env(WORKLOAD_ACTIVITY)]

set failures {}
set missing {}
foreach file [concat $database $sdc_file $spef_file [dict values $windows]] {
  if {![file readable $file] || [file size $file] == 0} { lappend missing $file }
}
if {[llength $missing]} {
  puts "idle_ratio: FAIL, missing or empty: [join $missing {, }]"
  exit 1
}

# LEF AND TYPICAL LIBERTY
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

foreach flavour $vt_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set matches [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_*.lib*]]
    if {[llength $matches] == 0} {
      puts "idle_ratio: FAIL, no TT library for $group ${flavour}VT"
      exit 1
    }
    read_liberty [lindex $matches 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# DESIGN
read_db $database
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# CORE PERIOD
# The simulations that gave the activity ran the core at IDLE_PERIOD_NS, and
# the power is priced with the SDC's core_clk. The two must agree.
set sdc_period_ps [get_property [get_clocks core_clk] period]
set sim_period_ps [expr {1000.0 * $::env(IDLE_PERIOD_NS)}]
puts [format "idle_ratio: core_clk period %.1f ps in %s, simulations at %.1f ps" $sdc_period_ps $sdc_file $sim_period_ps]
if {abs($sdc_period_ps - $sim_period_ps) > 0.5} {
  lappend failures [format "the simulations ran core_clk at %.1f ps and %s gives %.1f ps" $sim_period_ps $sdc_file $sdc_period_ps]
}

# Every driver is unannotated before the SPEF is read, so the first count
# gives the number of nets that it should cover.
with_output_to_variable before_spef report_parasitic_annotation
read_spef $spef_file
with_output_to_variable after_spef report_parasitic_annotation
if {![regexp {Found (\d+) unannotated drivers} $before_spef -> drivers] ||
    ![regexp {Found (\d+) unannotated drivers} $after_spef -> unextracted]} {
  puts "idle_ratio: FAIL, no count of unannotated drivers around read_spef"
  exit 1
}
# With idle_open_outputs_excluded, drivers of no load (the spare cells'
# open outputs, unread macro and adder outputs) are counted apart, since
# they have no wire to extract. Each one is checked to have no load.
if {$idle_open_outputs_excluded} {
  with_output_to_variable unannotated_list {report_parasitic_annotation -report_unannotated}
  set open_outputs 0
  set listed 0
  foreach line [split $unannotated_list \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} { continue }
    incr listed
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { continue }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] == 0} {
      incr open_outputs
    }
  }
  if {$listed != $unextracted} {
    puts "idle_ratio: FAIL, $listed unannotated drivers listed against a count of $unextracted"
    exit 1
  }
  puts "idle_ratio: $open_outputs unannotated drivers have no load and are counted apart"
  set drivers [expr {$drivers - $open_outputs}]
  set unextracted [expr {$unextracted - $open_outputs}]
}
set extracted_pct [expr {100.0 * ($drivers - $unextracted) / max($drivers, 1)}]
puts [format "idle_ratio: parasitics for %d of %d drivers (%.2f%%)" [expr {$drivers - $unextracted}] $drivers \
        $extracted_pct]
if {$extracted_pct < $min_annotated} {
  lappend failures [format "parasitics for %.2f%% of drivers, below %s%%" $extracted_pct $min_annotated]
}

# WINDOWS
set unit_ns {fs 1e-6 ps 1e-3 ns 1.0 us 1e3}
set power {}
set pins_total 0
foreach {window file} $windows {
  set channel [open $file r]
  set header [read $channel 2000]
  close $channel
  if {![regexp {\(TIMESCALE\s+(\d+)\s*(\w+)\)} $header -> scale unit] ||
      ![regexp {\(DURATION\s+(\d+)\)} $header -> duration] ||
      ![dict exists $unit_ns $unit]} {
    lappend failures "$window: no TIMESCALE or DURATION in $file"
    continue
  }
  set window_ns [expr {$duration * $scale * [dict get $unit_ns $unit]}]

  # The second file is read over the first one's activities, so a pin that it
  # misses keeps the first window's value. Each file's own count of annotated
  # pins is therefore checked, not the running total.
  if {[catch {with_output_to_variable read_report [list read_saif -scope $scope $file]} message]} {
    lappend failures "$window: read_saif with scope $scope stopped, $message"
    continue
  }
  if {![regexp {Annotated (\d+) pin activities} $read_report -> annotated]} {
    lappend failures "$window: no count of annotated pins after read_saif"
    continue
  }
  if {$pins_total == 0} {
    with_output_to_variable annotation_report report_activity_annotation
    foreach line [split $annotation_report \n] {
      if {[regexp {^\s*\S+\s+(\d+)\s*$} $line -> count]} { incr pins_total $count }
    }
  }
  set annotated_pct [expr {100.0 * $annotated / max($pins_total, 1)}]

  # total, sequential, combinational, clock, macro, pad: internal, switching, leakage, total
  set groups [sta::design_power [lindex [sta::scenes] 0]]
  set total_mw [expr {1e3 * [lindex $groups 3]}]
  set macro_mw [expr {1e3 * ([lindex $groups 19] + [lindex $groups 23])}]
  set cells_mw [expr {$total_mw - $macro_mw}]
  dict set power $window $cells_mw

  puts [format "idle_ratio: %-8s %9.1f ns, %d of %d pins annotated (%.2f%%)" $window $window_ns $annotated \
          $pins_total $annotated_pct]
  puts [format "idle_ratio: %-8s standard cells %.4f mW, total %.4f mW, macros %.4f mW left out" $window $cells_mw \
          $total_mw $macro_mw]
  puts [format "idle_ratio: %-8s sequential %.4f, combinational %.4f, clock %.4f mW" $window \
          [expr {1e3 * [lindex $groups 7]}] [expr {1e3 * [lindex $groups 11]}] [expr {1e3 * [lindex $groups 15]}]]

  if {$window_ns <= 0} {
    lappend failures "$window: window of $window_ns ns"
  }
  if {$annotated_pct < $min_annotated} {
    lappend failures [format "%s: %.2f%% of pins annotated, below %s%%" $window $annotated_pct $min_annotated]
  }
}

# RATIO
if {[dict exists $power idle] && [dict exists $power workload]} {
  if {[dict get $power workload] <= 0} {
    lappend failures "workload: no standard-cell power"
  } else {
    set ratio_pct [expr {100.0 * [dict get $power idle] / [dict get $power workload]}]
    puts [format "idle_ratio %.2f" $ratio_pct]
    if {$ratio_pct > $limit_pct} {
      lappend failures [format "ratio %.2f%% above %s%%" $ratio_pct $limit_pct]
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "idle_ratio: FAIL, $failure"
  }
  exit 1
}
puts "idle_ratio: PASS, at most $limit_pct%"
