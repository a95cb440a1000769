# DERIVATIVE T (RELEASE 2.0)
# Release 1.4's function at release 1.0's timing (1.0 ns), laid out anew in
# a slot 1.6 times as high as wide, with revision B's methods. Read by
# config.tcl after the common settings. Nothing here is read by releases 1.0
# to 1.4.

# FLOORPLAN
# The slot: 217.944 x 348.570 um (75,969 um2, height over width 1.599),
# whose core of 3,956 sites by 1,275 rows sits inside the usual 2.16 um
# margin.
set floorplan_arrangement tall
set fixed_die      {217.944 348.570}

# Channels of 18.36 um leave 16.2 um of rows between the halos for each
# bank's logic, and the band 57.1 um, over release 1.0's 46.4 um.
set tall_channel   18.36
set tall_band_min  46.4
set tall_banks     {west_outer 0 west_inner 1 east 2}
set register_prefixes {u_regs.}
set reader_density 0.5

# PINS
# Span of each group along its edge, and the pitch of the receive and
# decoder pins, in um
set edge_pin_pitch 1.056
set edge_pin_depth 0.168
set ahb_pin_span   110.0
set test_pin_span  60.0

# SCAN
# Chains stitched again after the tree, by clock leaf and place. The scan
# flops stay in their regions: without that, run r33's reader flops fell
# out of their channel, up to 80 um from their clock gate, and made the
# trial tree's latest sinks.
set scan_restitch 1
set scan_keep_groups 1

# CLOCK TREE
# Each macro's clock driver stands on its channel's rows, just clear of the
# halo. Left to legalization, the drivers of macros at the column ends were
# taken out of the bank regions to the mid-height strip, up to 90 um from
# their pins (trial tree of run t01: 456 ps insertion).
set macro_driver_clearance 1.5

# The core clock enters at the east edge, 77 um from its mux on the band's
# centre line. With the kit's slow AO22x2 and ICGx2 the mux and root gate
# took 83 ps at SS; the fast AO22x2 and the ICGx4 take 59 ps, and the trial
# tree's insertion fell from 380.5 to 355.8 ps (run r33).
set clock_root_masters {u_core_mux.u_mux AO22x2_ASAP7_75t_SL u_core_gate.u_icg ICGx4_ASAP7_75t_SL}

# A buffer that the tree or repair leaves on a macro joins the nearest bank
# region within 30 um, so that legalization takes it to that channel's rows.
set region_join_reach 30.0

# EXTRACTION
# Timing on extracted wires reads OpenROAD's extraction, as the sign-off
# extracts.
set extract_as_signoff 1

# PLACEMENT AND REPAIR
# Revision B's margins: setup repair aims past the limit, and hold repair
# keeps setup slack in hand.
set setup_margin      25.0
set hold_setup_margin 15.0
set eco_setup_margin  15.0

# HOLD MARGINS BY ENDPOINT CLASS
# Revision B's: flop data and scan inputs at 11.5 ps, SRAM inputs with more
# in their clock's hold uncertainty, and the last round failing below the
# 10 ps goal.
set eco_hold_margin 11.5

# The bank's write data reach its macros from mid-height over nets of up to
# 170 um, and routing the repair's delay cells took up to 2.9 ps of hold at
# an SRAM input here (run r34), against revision B's 2.0 ps. The SRAM
# inputs are repaired with 2 ps more.
set eco_macro_hold_uncertainty 14.0
set eco_hold_goal 10.0

# ECO ROUNDS
# Only the cells that a round placed are locked and freed again, so that
# setup repair does not move taps.
set eco_keep_status 1

# FINAL CHECKS
set hold_cell_limit 3200

# SPARE CELLS
# Revision B's groups, on a 30 um grid over the rows
set spare_pattern  spare_*
set spare_grid     30.0
set spare_group {
  inv  INVx2_ASAP7_75t_L    2
  nand NAND2x1_ASAP7_75t_L  2
  nor  NOR2x1_ASAP7_75t_L   2
  aoi  AOI22x1_ASAP7_75t_L  1
  buf  BUFx2_ASAP7_75t_L    1
  dff  DFFHQNx1_ASAP7_75t_L 1
}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_groups   {40 120}
# The bank channels are regions from edge to edge, so their groups stand in
# them.
set spare_in_regions 1
set spare_reach    30.0

# HAND-OFF VIEWS
# No port's timing model may read more than 5 ps more slack than the block,
# but hrdata and the reset pins, whose excess the integration notes give
# (design review T3).
set model_excess_limit 5.0
set model_excess_exempt {hrdata* core_rst_n rx_rst_n}

# The model's delay arcs carry no derates, so the parent derates the model
# as it derates every cell. Without that the model read up to 8.1 ps more
# slack than the block at the decoder outputs (run r35): the 5% derate on
# the whole path, less the block's own common-path credit.
set model_derated_in_parent 1

# IDLE RATIO
# The 81 spare groups leave 729 outputs open, which have no wire to
# extract, and with them the idle check's parasitic coverage was 98.41%
# against its 99% (run r35). Drivers of no load are counted apart.
set idle_open_outputs_excluded 1
