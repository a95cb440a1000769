# REVISION B OF THE 1.1 GHz GRADE (RELEASE 1.3)
# The grade's settings (flow/grade_1g1.tcl), and on top of them what
# revision B changes: the chains stitched
# again after the tree, hold margins by endpoint class, spare cells and its
# own bounds.
# Nothing here is read by releases 1.0, 1.1 or 1.2.
source [file join [file dirname [info script]] grade_1g1.tcl]

# SCAN
# Chains stitched again after the tree, by clock leaf and place, so that a
# stitch's capture flop is clocked no later than its launch flop where the
# order allows.
set scan_restitch 1

# EXTRACTION
# Timing on extracted wires reads OpenROAD's extraction, as the sign-off
# extracts (run r28): the router's own read up to 4 ps more hold at the worst
# flop inputs and SRAM inputs.
set extract_as_signoff 1

# HOLD MARGINS BY ENDPOINT CLASS
# Each class is repaired to the 10 ps goal, plus the gap left between the
# flow's timing and the sign-off's on the same parasitics, plus the loss of
# the ECO's own cells between its global and detailed routes (runs r28 and
# r29). Flop data and scan inputs: 10 + 1.4 (port budgets in mode shift) +
# 0, rounded up to 11.5 ps. SRAM inputs: the same and 2.0 ps of loss. The
# SRAM clock pins' setting is their whole hold uncertainty, so it is the
# clock's own 10 ps and those 2.0 ps.
set eco_hold_margin 11.5
set eco_macro_hold_uncertainty 12.0

# The last ECO round fails below the goal, not below 0.
set eco_hold_goal 10.0

# FINAL CHECKS
set hold_cell_limit 3200

# SPARE CELLS
# Groups of spare gates and a plain flop, placed and fixed after the flop
# swap on a grid over the standard-cell rows, every input held by a tie
# cell, so that a later fix can be made in metal alone.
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
set spare_groups   {40 55}
set spare_reach    30.0
