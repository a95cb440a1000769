# KIT
set site           asap7sc7p5t
set tap_cell       TAPCELL_ASAP7_75t_L
set corners        {ss}
set vt_flavours    {L SL}                   ;# LVT base, SLVT for repair
set dont_use       {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* DLL* DHL*}
set repair_only    {*_ASAP7_75t_SL}          ;# SLVT, for setup repair and the clock tree
set signal_layers  M2-M7
set clock_layers   M4-M7
set thread_count   [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]   ;# pinned, so runs repeat

# FLOORPLAN
set utilization    0.52                     ;# cells and macros over the core
set aspect         1.6                      ;# width over height
set core_margin    2.16                     ;# die edge to core, 8 rows
set macro_halo     1.08
set row_min_width  14.0                     ;# narrower row pieces get no tap
set tap_distance   25.0
set center_gap_south 20.0                   ;# core and test pins
set back_gap       1.08                     ;# between macros back to back
set min_channel    12.0
set pin_layer_h    M4
set pin_layer_v    M5

# Macro instances are found by master. The record number is the first digit
# after "bank" in the hierarchical name, the word the last number.
set record_macro   fakeram_256x128
set decision_macro fakeram_256x64
set bank_regexp    {bank[^0-9.]{0,3}([0-9])}

# Clock roots, placed by hand
set core_clock_mux u_core_mux.u_mux
set core_root_gate u_core_gate.u_icg
set rx_clock_mux   u_rx_mux.u_mux
set rx_root_gate   u_rx_gate.u_icg
set host_clock_mux u_host_mux.u_mux

# Cells held beside the receive pins
set receive_prefixes {u_capture.u_rx_ddr. u_capture.u_fifo.}

# UNITS
# Cells count to a unit by the first level of their instance names; cells of
# the top level and those added by the flow count as Other.
set units {
  Capture            {u_capture}
  {Record store}     {u_record_store g_reader* u_decision_store}
  Aligner            {u_aligner}
  Equalizer          {u_equalizer}
  Adaptation         {u_adapt}
  Re-detector        {u_viterbi}
  Registers          {u_regs}
  {Control, output}  {u_sequencer u_output}
  {Clocks, crossings} {u_*_mux u_*_gate u_*_sync}
}

# SCAN
set scan_chains    16
set scan_flop_map  {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set lockup_cell    DLLx1_ASAP7_75t_L
set scan_exclude   {*reset_sync*}            ;# asynchronous reset flops
set sync_first     {*.sync_meta*}
set scan_buffer    BUFx4_ASAP7_75t_L
set scan_fanout    24

# POWER
set rail_width     0.018
set m5_width       0.12
set m5_pitch       5.4
set m6_width       0.288
set m6_pitch       5.4
set m7_width       0.544
set m7_pitch       10.8
set v6_cut_pitch   0.078                    ;# default cuts break V6 spacing
set grid_halo      0.54                     ;# inside the row halo, so rails beside macros reach a strap

# PLACEMENT
set place_density  0.60
set setup_margin   0.0

# CLOCK TREE
set clock_buffers  {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_max_skew 60
set insertion_limit 350
set skew_limit     80
set clock_root_masters {}                  ;# instance and master pairs for the clock roots, empty to keep synthesis's
set macro_clock_hang 1                      ;# 1 hangs the macro clock pins on the register tree after it is built
set macro_repeat_distance 40.0             ;# um from the leaf net, beyond which a macro clock gets a repeater
set macro_driver_clearance ""               ;# um from the macro's pin edge to its clock driver, empty to leave it to legalization

# RECEIVE LANES
set lane_cell      BUFx4_ASAP7_75t_SL
set lane_cell_delay 18.0                    ;# first guess at SS, measured on the first chains
set lane_offset_limit 50.0                  ;# data minus clock at the capture flops, SS and FF
set lane_spread_limit 40.0

# FINAL CHECKS
set slvt_limit     28.0                     ;# percent of standard cells

# HOLD REPAIR
# The delay cells (HB*) carry the *xp* mark that dont_use bars everywhere
# else. The fakeram inputs want about 50 ps of hold at every corner.
set hold_corner    ff                       ;# loaded from the clock tree on
set hold_cells     {HB*_ASAP7_75t_L}
set hold_margin    10.0
set hold_setup_margin 0.0                   ;# setup slack that hold repair keeps in hand
set macro_hold_uncertainty 18.0             ;# clock's 10 ps and 8 ps more, on global routes

# ECO
# Sign-off read hold at FF up to 4 ps below the ECO's own figure on the same
# wires, so the margin is set to leave it 10 ps or more.
set eco_hold_margin 16.0                    ;# ps at FF on extracted wires
set eco_setup_margin 0.0                    ;# ps at SS on extracted wires
set eco_macro_hold_uncertainty 0.0          ;# ps at the SRAM clock pins, 0 for the clock's own

# Release 1.0's rounds lock every cell that stood before and then set every
# locked cell PLACED, which frees the taps and the clock roots that the
# floorplan fixed or locked. No later step moved them there. With
# eco_keep_status, only the placed cells are locked and freed again, so that
# the next round's setup repair cannot move the others.
set eco_keep_status 0
set eco_electrical_margin 5                 ;# percent of the slew and capacitance limits

# FILL
# Fill must match the threshold implant beside it, so both flavours are given.
set fill_cells     {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ARRANGEMENT
# floorplan_arrangement: wide for releases 1.0 to 1.4 (macros in rows along
# the north and south edges); tall for derivative T (columns along the west
# and east edges, flow/floorplan_tall.tcl), whose pins, scan flops and spare
# cells then have stages of their own.
set floorplan_arrangement wide

# REVISION B SETTINGS
# Set by revision B of the grade (flow/grade_1g1b.tcl). Each default keeps
# the earlier builds as they were and binds nothing.
#
# scan_restitch: with 1, the chains are stitched again after the tree, by
# clock leaf and place (flow/scan.tcl).
set scan_restitch 0
# extract_as_signoff: with 1, timing on extracted wires and the hand-off
# SPEF take OpenROAD's extraction of the stage's DEF, as the sign-off
# extracts, in place of the router's own (flow/lib.tcl, extract_for_timing).
set extract_as_signoff 0
# eco_hold_goal: the last ECO round fails below this hold slack at FF (ps).
set eco_hold_goal 0.0
# hold_cell_limit: check-final fails above this count of hold delay cells;
# empty for no bound.
set hold_cell_limit ""
# spare_pattern: the instance names of spare cells, read by the flop swap,
# the stitch, the excluded-flop list and the chain rule; empty for a design
# without spares.
set spare_pattern ""
# spare_grid: pitch (um) of the grid of spare groups over the rows, placed
# after the flop swap (flow/spares.tcl); 0 places none.
set spare_grid 0
# spare_group: kind, master and count of the cells of one spare group, and
# spare_tie_cell the tie cell that holds their inputs.
set spare_group {}
set spare_tie_cell ""
# scan_keep_groups: with 1, a flop rebuilt as a scan flop stays in its
# region's group (flow/scan.tcl). Releases 1.0 to 1.4 lost them there, so
# their regions held the combinational cells alone.
set scan_keep_groups 0
# model_excess_limit: the parent check fails where a timing model reads more
# slack than the block by more than this many ps, at any port but those
# matching model_excess_exempt; empty for no bound.
set model_excess_limit ""
set model_excess_exempt {}
# model_derated_in_parent: with 1, the parent check derates the timing
# model's instance with the constraints' derates; with 0 it takes none.
set model_derated_in_parent 0
# port_buffer_cell: the buffer that the placement puts on every port, empty
# for the placer's own choice.
set port_buffer_cell ""
# idle_open_outputs_excluded: with 1, the idle-ratio check counts drivers of
# no load apart from those whose parasitics it requires.
set idle_open_outputs_excluded 0
# region_join_reach: a cell that a step leaves on a macro or its halo joins
# the nearest region within this many um (flow/lib.tcl, join_regions); 0
# joins only cells inside a region.
set region_join_reach 0
# spare_in_regions: with 1, spare groups may stand in regions, whose cells
# they join; with 0 they keep out of them.
set spare_in_regions 0
# spare_groups: the floorplan rule's fewest and most groups, and
# spare_reach the greatest distance (um) from a row to a group; empty for
# no bound.
set spare_groups ""
set spare_reach ""

# GRADE SETTINGS
# A grade of the block (flow/grade_*.tcl, named by FLOW_SETTINGS) sets what
# differs from the settings above, after them.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
