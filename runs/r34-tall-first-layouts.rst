r34: derivative T, first routed layouts
=======================================

The floorplan of run r33's trial t9 was routed, and each layout was carried
as far as it went: the ECO rounds, the hand-off views with their parent
check, and the sign-off command. Layouts L1 to L3 were built in build/tall
at 8 threads, L4 and L5 in scratch folders at 4 threads with one setting
changed. Each took about six minutes from synthesis to GDS.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - what it tried
     - insertion / skew at SS after the tree (ps)
     - after the last ECO round, setup / hold (ps)
     - what it decided
   * - L1
     - t9 (commit e21b23d): the bank's flops at mid-height, the read mux
       free in the channel
     - 326.4 / 39.1
     - +33.5 / +11.6
     - the parent's routes from above failed 32 times at the north pins;
       the die is 0.01 um over a whole M8 pitch high, and the placer's
       0.084 um pins there held only the M8 track at the edge. The read mux
       gates at the channels' ends put word 3 of each bank 217 um (263 um of
       wire) from its mux
   * - L2
     - the read mux in the bank's box, receive and decoder pins 0.168 um
       deep
     - 312.6 / 41.8
     - +15.7 / +8.6
     - the last round missed the hold goal at an SRAM write input: routing
       the repair's delay cells took 2.9 ps there, against revision B's
       2.0 ps
   * - L3
     - L2 with the SRAM inputs repaired with 2 ps more clock uncertainty
       (commit b33b191)
     - 312.6 / 41.8
     - +15.6 / +11.5
     - the views' parent check failed the new 5 ps bound at 22 ports, up to
       8.1 ps at ``dec_valid``. The sign-off command (below) failed one
       crossing item, and passed every other check
   * - L4
     - the bank's box centred at mid-height, the reader above it
     - 300.7 / 42.3
     - +17.5 / +11.6
     - taken: the farthest read pin is 182 um from its mux (201 um of
       wire), against 190 and 209 um in L3
   * - L5
     - L4 with BUFx6f on every port
     - 308.1 / 43.7
     - +16.5 / +11.5, 2 slew violations
     - dropped, as the excess was traced to the model's missing derates
       (below); its views were not built

Sign-off of L3
--------------

``signoff run signoff/mrc_tall.toml`` on L3 passed every check but one::

    FAIL  crossings    14 of 15 items passed, 658 s
            fail synchroniser/u_capture.u_fifo.write_gray: ... stage 1 of 2
            (u_capture.u_fifo.u_read_pointer_sync.sync_meta[2]) must feed
            one flip-flop of its own clock and nothing else, and feeds
            scan_lockup_7_84, u_capture.u_fifo.u_read_pointer_sync.sync_stable[2]

The chains stitched again after the tree had put a synchronizer's first
stage last in its domain, so it handed on to a lockup latch. The stitch kept
such a stage off a chain's end only. It now keeps it off a lockup latch too,
by the same swap with an earlier flop of the domain, which changes nothing
in the earlier releases' chains, where no such case occurred.

Timing model against the block
------------------------------

The parent check's excess at ``dec_valid``, taken apart at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - block
     - model
   * - arrival at the port (ps)
     - 508.1
     - 484.6
   * - required (ps)
     - 776.7, with 15.5 of common-path credit
     - 761.2
   * - setup slack (ps)
     - 268.6
     - 276.6

The model's clock-to-output arc, 482.1 ps, is the block's 505.7 ps divided
by the 1.05 derate. The hold arc matches the early derate in the same way.
The model's delay arcs are therefore written at nominal delay, and the
parent check's premise that they carry the derates (so that it took the
derates off the model's instance) was wrong. With the parent's derates on
the model as on any cell, every port's model read from 21.9 ps less to
0.7 ps more slack than the block at SS. The parent check now derates the
model (``model_derated_in_parent``) for derivative T. The earlier releases'
figures were taken without the derates and were not measured again.
