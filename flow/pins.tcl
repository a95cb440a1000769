source [file join [file dirname [info script]] lib.tcl]

load_design floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set mid_x [expr {$die_ux / 2}]
set mid_y [expr {$die_uy / 2}]

# BAND
# The widest gap between macro columns
set spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set band_lx ""
set band_ux ""
set reach $core_lx
foreach span [lsort -real -index 0 $spans] {
  lassign $span low high
  if {$band_lx eq "" || $low - $reach > $band_ux - $band_lx} {
    set band_lx $reach
    set band_ux $low
  }
  set reach [expr {max($reach, $high)}]
}
if {$band_ux eq "" || $band_ux - $band_lx < $tall_band_min} {
  error "pins: no band of $tall_band_min um between the macro columns"
}
puts [format "pins: band %.3f to %.3f um" $band_lx $band_ux]

# PINS
# Receive at the middle of the south edge and decoder at the middle of the
# north edge, each starting from the die's centre line and running east over
# the band, so that no pin stands over a macro column. AHB on the west edge
# and core and test on the east edge, both about mid-height, with core_clk
# alone at mid-height.
set south_start [expr {max($mid_x, $band_lx + $macro_halo)}]
set receive_span [format %.3f-%.3f $south_start [expr {$south_start + 15 * $edge_pin_pitch}]]
set decoder_span [format %.3f-%.3f $south_start [expr {$south_start + 22 * $edge_pin_pitch}]]
set ahb_span [format %.3f-%.3f [expr {$mid_y - $ahb_pin_span / 2}] [expr {$mid_y + $ahb_pin_span / 2}]]
set clock_span [format %.3f-%.3f [expr {$mid_y - 0.5}] [expr {$mid_y + 0.5}]]
set test_low_span [format %.3f-%.3f [expr {$mid_y - 1.5 - $test_pin_span / 2}] [expr {$mid_y - 1.5}]]
set test_high_span [format %.3f-%.3f [expr {$mid_y + 1.5}] [expr {$mid_y + 1.5 + $test_pin_span / 2}]]

set pin_groups [list \
  receive  [get_ports rx_*]                                                   bottom:$receive_span \
  decoder  [get_ports dec_*]                                                  top:$decoder_span \
  ahb      [concat [get_ports h*] [get_ports irq]]                            left:$ahb_span \
  clock    [get_ports core_clk]                                               right:$clock_span \
  test_in  [concat [get_ports {scan_in[*]}] [get_ports {scan_clk scan_en}]]   right:$test_low_span \
  test_out [concat [get_ports {scan_out[*]}] [get_ports {core_rst_n test_mode}]] right:$test_high_span]

set placed_ports 0
foreach {group ports region} $pin_groups {
  set_io_pin_constraint -pin_names $ports -region $region
  incr placed_ports [llength $ports]
}
set all_ports [llength [all_inputs]]
incr all_ports [llength [all_outputs]]
if {$placed_ports != $all_ports} {
  error "pins: $placed_ports of $all_ports ports belong to a pin group"
}
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v

# The receive and decoder pins are then put in a fixed order, from the
# die's centre line east at a pitch of whole M5 tracks: rx_clk between the
# two halves of the data lanes, so that the lanes' wires to the capture
# flops match, and the decoder's handshake ahead of its data. They reach
# edge_pin_depth into the die, so that a parent's via stack from above
# finds an M8 track on the pin clear of the edge: the die's height is 0.01
# um over a whole M8 pitch, and the placer's 0.084 um pins on the north
# edge held only the track at the edge (run r34).
proc place_in_order {ports edge start pitch} {
  global die_uy edge_pin_depth
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer M5]
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
  set track [expr {int(ceil(($start * $dbu - $origin) / double($step)))}]
  set tracks [expr {int(round($pitch * $dbu / double($step)))}]
  foreach port $ports {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set width [expr {[$box dx] / double($dbu)}]
    set height [expr {max([$box dy] / double($dbu), $edge_pin_depth)}]
    set x [expr {($origin + $track * $step) / double($dbu)}]
    set y [expr {$edge eq "south" ? $height / 2 : $die_uy - $height / 2}]
    place_pin -pin_name $port -layer M5 -location [list $x $y] -pin_size [list $width $height]
    incr track $tracks
  }
}
set receive_order {rx_rst_n}
for {set lane 0} {$lane < 6} {incr lane} { lappend receive_order "rx_data\[$lane\]" }
lappend receive_order rx_clk
for {set lane 6} {$lane < 12} {incr lane} { lappend receive_order "rx_data\[$lane\]" }
lappend receive_order rx_frame
set decoder_order {dec_ready dec_valid dec_first dec_last dec_decision[0] dec_decision[1]}
for {set bit 0} {$bit < 16} {incr bit} { lappend decoder_order "dec_sample\[$bit\]" }
foreach {group ports region} $pin_groups {
  dict set group_ports $group [lsort [lmap port $ports { get_name $port }]]
}
foreach {ports group} [list $receive_order receive $decoder_order decoder] {
  if {[lsort $ports] ne [dict get $group_ports $group]} {
    error "pins: the $group order does not name the group's ports"
  }
}
place_in_order $receive_order south $south_start $edge_pin_pitch
place_in_order $decoder_order north $south_start $edge_pin_pitch

# CLOCK ROOTS
# The core root gate stands on the band's centre line at mid-height, with
# its mux just below. The receive mux and root gate stand at the band's
# south end by rx_clk, and the AHB mux at the band's west edge level with
# hclk.
set inset 3.0
set band_x [expr {($band_lx + $band_ux) / 2}]
fix_cell_at $core_clock_mux $band_x [expr {$mid_y - $inset}]
fix_cell_at $core_root_gate $band_x $mid_y
lassign [pin_location rx_clk] pin_x pin_y
fix_cell_at $rx_clock_mux $pin_x [expr {$core_ly + $inset}]
fix_cell_at $rx_root_gate $pin_x [expr {$core_ly + 2 * $inset}]
lassign [pin_location hclk] pin_x pin_y
fix_cell_at $host_clock_mux [expr {$band_lx + $macro_halo + $inset}] $pin_y

# REPORT
set report [open $build/reports/pins.rpt w]
puts $report [format "band             %10.3f to %.3f um" $band_lx $band_ux]
foreach {group ports region} $pin_groups {
  puts $report [format "%-16s %4d pins  %s" $group [llength $ports] $region]
}
foreach name [list $core_clock_mux $core_root_gate $rx_clock_mux $rx_root_gate $host_clock_mux] {
  set box [[$block findInst $name] getBBox]
  puts $report [format "%-24s %9.3f %9.3f" $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report

save_design pins
