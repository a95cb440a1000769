r13: whole sign-off on the hold-margin layout, one slew miss
===========================================================

The sign-off command ran in full, with ``--record``, on a clean clone of
a90be51 beside the lock, reading the layout of r12's main2 build (flow of
02f2de2, synthesis names of 904fb08, no ``[[retimed]]`` entry). It took 50
minutes and failed one check::

    FAIL  electrical   11 of 13 items passed, 1405 s
            fail slew/func/SS: 1 pins over; worst hold7391/Y 0.3383 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst hold7391/Y 0.3383 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 1410 s
    PASS  rtl          7 of 7 items passed, 1651 s
    SIGNOFF FAIL mrc (not signed off): 27 passed; failed: electrical

``hold7391`` is an ``HB1xp67`` delay cell that the ECO put on the branch of
a write data bit that runs to the two far macros of record bank 2. It had no
wire when hold repair chose it, so its slew at SS showed only after the
route and extraction. The flow's own final report had it too (325.6 ps),
but no stage failed on it. Commit ccb8b24 gives the ECO a second round on
the extracted database, repairs slew and capacitance with a 5% margin, and
stops the flow if anything is still missed. The fix is signed off in r14.

Everything else passed, and the run says more than r10 did in three places.

- The RTL check pairs every register by name now that synthesis keeps the
  RTL reader's names. It proved 26,115 of 26,223 compare points, and the
  other 108 (bits of the equalizer's record sums) rest on 20,000 random
  cycles. In r10, 19,420 points were compared and everything behind the
  ``[[retimed]]`` entry was left out.
- The testbench has twelve runs, with the two reset cases and the root gate
  latency. Coverage and the default draw of mutants are in r14.
- Hold at FF is +13.3 ps in both modes and setup at SS +18.2 ps, as in r12.

Exceptions read again
---------------------

We read every exception and crossing of the configuration and the mode SDCs
once more against its written reason. The sign-off counts 16 exceptions
over 3,698 endpoints. They come from these statements:

.. list-table::
   :header-rows: 1

   * - statement
     - modes
     - why it holds
   * - ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path
       -hold`` between ``core_clk`` and each of ``rx_clk`` and ``hclk``,
       both ways
     - func
     - every path between these clocks enters a two-flop synchronizer or a
       register qualified by a synchronized event (FIFO words under the
       write pointer, command copies under the accepted request, results
       under done), as the ``[[crossing]]`` entries state. The bound keeps
       the Gray pointer bits within one core cycle of each other
   * - the same pair on ``core_rst_n`` and ``rx_rst_n``
     - func, shift
     - the pins are asynchronous and reach only the reset synchronizers
       (and, in test mode, their bypass)
   * - ``set_false_path`` from ``scan_in`` and to ``scan_out``
     - func
     - the chain ends carry data only in shift, where they are timed against
       ``scan_clk``

None of them lies inside one clock, so none needs a proof or an assertion of
its own. The flow's own SDC has three more (between ``scan_clk`` and the
functional clocks, and on hold from ``test_mode``), which the sign-off does
not read. The ``[[allow]]`` entries name the eight AHB inputs that the
register file ignores (``hburst``, ``hprot``, ``htrans[0]``) and the scan
lockup latches, nine in this layout. Each reason was found true of the RTL
and the netlist.

Mutant draws
------------

Run with ``signoff run signoff/mrc.toml --only mutants --seed N`` in its own
folder:

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
     - survivors left
   * - default (r10, then h1-2 and h4-def)
     - 28 of 30, 15 of 20
     - 29 of 30, 17 of 20
     - 2, 92, 95, 97
   * - seed 11 (mutants-11, then h4-m11)
     - 26 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 9, 21, 106
   * - seed 12 (mutants-12, then h4-m12)
     - 25 of 30 (below 85%), 20 of 20
     - 28 of 30, 20 of 20
     - 11, 16

The reason for each survivor left is in ``doc/verification.rst``. No design
file or draw was changed to remove one.

DRC draws
---------

``--only drc`` with seeds 21 and 22 on this layout's GDS passed, each on 154
windows, with 66,718 and 69,388 markers in the stock classes and none
beyond. The layout changed after this run, so both draws were run again on
r14's GDS.
