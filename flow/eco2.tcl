# METAL FIX B1 (ECO 2, RELEASE 1.4)
# Revision B's settings, which the fix's timing and checks read, and the
# spare cells that the fix takes. scripts/eco2_edit.py picks the spares from
# the groups nearest the register file's response flops and the hrdata
# output buffers, and stops if its pick differs from this list.
source [file join [file dirname [info script]] grade_1g1b.tcl]

set eco_spares_used {
  spare_g27_aoi0
  spare_g27_buf0
  spare_g27_inv0
  spare_g27_inv1
  spare_g27_nand0
  spare_g27_nor0
  spare_g27_nor1
  spare_g32_aoi0
  spare_g32_inv0
  spare_g32_inv1
  spare_g32_nor0
  spare_g42_nor0
}
