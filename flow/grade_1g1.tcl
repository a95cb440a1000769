# 1.1 GHz GRADE (RELEASE 1.2)
# Settings of the grade, read by config.tcl after the common ones. The grade
# is release 1.1's design with core_clk at 909 ps (constraints/mrc_1g1_*.sdc)
# in release 1.1's slot: same die, pins and pin order. Everything not set
# here is as in release 1.0.

# FLOORPLAN
# Release 1.1's die, and its pins as drawn in its final DEF (the build that
# make passes as FLOW_REFERENCE). The macros are placed by the same rules on
# the same die, so they land where they were.
set fixed_die      {347.274 218.700}
set pin_reference  $::env(FLOW_REFERENCE)/final.def

# PLACEMENT AND REPAIR
# Release 1.0's flow ended about 13 ps below its placement slack, and hold
# repair in the ECO rounds took up to 10 ps more from the recursions, whose
# accumulators share their inputs with short paths that need padding. Setup
# repair therefore aims past the limit, and hold repair keeps setup slack in
# hand.
set setup_margin      25.0
set hold_setup_margin 15.0
set eco_setup_margin  15.0

# Sign-off's parasitics gave the SRAM write data inputs up to 8.8 ps less
# hold at FF than the flow's extraction (run r19), against up to 4 ps in
# release 1.0, and no other endpoint differed so. The second round's repair
# then lost 7.5 ps once its delay cells were routed (run r20). The ECO
# rounds give those pins' clock 15 ps more hold uncertainty than the clock's
# own 10 ps.
set eco_macro_hold_uncertainty 25.0

# FINAL CHECKS
# The grade's own SLVT budget, well under the 28% allowed (specification,
# "The 1.1 GHz grade (release 1.2)")
set slvt_limit     10.0

# ROUTING
# Release 1.1's abstract, whose pin windows the router keeps free
set pin_window_reference $::env(FLOW_REFERENCE)/views/mrc.lef

# ECO ROUNDS
# The grade's setup repair in the second round moves cells, and with release
# 1.0's rounds it moved 292 taps and left 1,581 cells out of a tap's reach
# (run r19).
set eco_keep_status 1
