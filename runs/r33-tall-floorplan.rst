r33: derivative T, first floorplans and trial trees
===================================================

Derivative T (``make tall``, ``flow/tall.tcl``) lays release 1.4's
function out anew in the tall slot, 217.944 x 348.570 um. The first
floorplan put the six macro columns four west and two east, each bank's
seven macros around an 18.38 um channel with the bank's logic and its
record reader in the channel's rows, and the 57.0 um band between the inner
west column and the east pair. Each floorplan was judged by
``make tall-trial_tree``: a clock tree on the placement, a global route
over it, and setup at SS on the global routes with scan flops, clock gates,
5% OCV and the clocks' uncertainty in. No layout was routed before the last
one met the trial's bars. Every run was at 8 threads; the scratch trials
(t2 to t5) ran the same script at 4 threads on t1's placement, with one
setting changed.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - what it tried
     - insertion / skew at SS (ps)
     - setup at SS (ps)
     - what it decided
   * - t1
     - first floorplan (commit fa10a06's arrangement, the kit's AO22x2 and
       ICGx2 at the root)
     - 456.0 / 127.6
     - -11.4
     - the macros at the column ends were latest: their clock drivers were
       put on the pins, inside the halo, and legalization took them out of
       the bank regions to the mid-height strip, up to 90 um away
   * - t1b
     - t1 with each macro's clock driver 1.5 um out from its pin edge, on
       the channel's rows (``macro_driver_clearance``)
     - 380.5 / 52.0
     - -11.7
     - skew met. The root took 83 ps: the port's buffer drives 77 um to
       the mux on the band's centre line, and the slow AO22x2 and ICGx2
       follow
   * - t2
     - macros left on the tree as sinks (``macro_clock_hang 0``)
     - 432.9 / 120.8
     - -6.9
     - the tree builder clocked the macros from 312 to 433 ps; the macros
       stay hung on the register tree
   * - t3
     - the fast AO22x2 and the ICGx4 at the root (``clock_root_masters``)
     - 355.8 / 49.0
     - -5.3
     - taken: the mux and gate took 59 ps in place of 83
   * - t4
     - t3 without BUFx4 among the clock buffers
     - 372.2 / 68.0
     - -6.1
     - dropped
   * - t5
     - t3 with every macro fed one level up the tree
       (``macro_repeat_distance`` 0)
     - 353.2 / 48.4
     - -4.2
     - dropped, 2.6 ps is within the trials' noise
   * - t6
     - t3 built through the flow, with the receive and decoder pins in a
       fixed order from the die's centre line
     - 385.1 / 78.5
     - -3.7
     - the latest sinks were reader 0's clock-gated flops, some in the band
       and in bank 1's channel: the scan flop swap rebuilds each flop as a
       new instance outside its region's group, so no region held a flop
   * - t7
     - flops kept in their groups (``scan_keep_groups``), and cells left
       on a macro joining the nearest region (``region_join_reach`` 30 um)
     - 399.2 / 119.5
     - +8.5
     - one reader gate's 131 flops spread over 80 um of its channel, and
       the gate's subtree took 122 ps
   * - t8
     - each reader held in a box at mid-height of its channel
     - 367.9 / 82.1
     - -94.2
     - the bank's write gate's 128 flops spread from 2 to 163 um; the setup
       miss was reader 2's status into the sequencer, before any repair
   * - t9
     - the bank's flops in a second box above the reader's, the read mux
       in the rest of the channel (commit e21b23d)
     - 326.4 / 39.1
     - +26.8
     - taken, and routed (run r34)

t9's global route had no overflow. The router flagged 4.5% of the die above
what detailed routing can fill, the tightest at the west edge of column 4
at mid-height, where bank 1's macro pins meet the mid-height strip. Nets
crossing each column on M6, out of 4,606 free M6 tracks over the core
height (``trial_tree_route.rpt``):

.. list-table::
   :header-rows: 1

   * - column (x, um)
     - nets
     - share
   * - 1 (2.160 to 18.880)
     - 40
     - 0.9%
   * - 2 (37.260 to 53.980)
     - 42
     - 0.9%
   * - 3 (55.080 to 71.800)
     - 92
     - 2.0%
   * - 4 (90.180 to 106.900)
     - 194
     - 4.2%
   * - 5 (163.944 to 180.664)
     - 64
     - 1.4%
   * - 6 (199.044 to 215.764)
     - 23
     - 0.5%

The releases' own regions (1.0 to 1.4) lost their flops in the same way as
t6, since the swap is shared; their scan_keep_groups stays 0, so that their
layouts are unchanged. Their layouts signed off with it, and the weakness is
listed in the integration notes.
