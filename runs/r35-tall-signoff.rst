r35 and r36: derivative T, sign-off
===================================

Run r35 is ``make signoff-tall`` on commit 69cc7f9 (layout L4 of run r34,
built in build/tall at 8 threads, final DEF sha256 013cfae1). Run r36 is the
same target on commit 408fca3, which changed only two of the project's own
checks and a setting of the idle-ratio check, with ``SIGNOFF_FLAGS=--record``.
It rebuilt the layout from the floorplan on, and its final DEF is 013cfae1
again.

r35
---

The sign-off command passed 28 checks and failed one::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mrc-tall: run once
            with --record, and commit it
    SIGNOFF FAIL mrc-tall (not signed off): 28 passed; failed: record

Its figures: 18,094 bench cycles a pass, a die of 75,969 um2 at a height
over width of 1.5994, 7,272.1 um2 of cells, setup +15.9 ps at SS and hold
+11.6 ps at FF in both modes, 137.6 mW on the workload at TT and an IR drop
of 0.51% (3.55 mV), the last two estimates. Of the own checks, the final
checks, the scan shift and reset simulations and the views with their
parent check passed. Two failed:

- ``idle_ratio: FAIL, parasitics for 98.41% of drivers, below 99%``, with
  the ratio itself at 3.45%. Of the 866 drivers without parasitics, 729 are
  the open outputs of the 81 spare groups and the rest unread macro and
  adder outputs, none with a load. The check now counts drivers of no load
  apart (``idle_open_outputs_excluded``), which gives 99.99% on r35's SPEF.
- ``floorplan channel_rows: FAIL: 3 faults: no region bank0 of one box over
  rows``, on the pins and final databases. The rule looked for one region
  over each channel, and L4 makes three (the bank's logic, its reader and
  the rest). It now reads all three.

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - r35
   * - ``core_clk`` insertion at SS, root gates included
     - 350 ps
     - 301.8 ps
   * - skew at SS / FF, SRAM clock pins included
     - 80 ps
     - 54.0 / 44.0 ps
   * - receive lanes, largest offset at SS / FF
     - 50 ps
     - 30.9 / 14.3 ps
   * - spread between lanes at SS / FF
     - 40 ps
     - 6.5 / 3.6 ps
   * - SLVT share
     - 28%
     - 1.5% (725 of 47,186)
   * - hold delay cells
     - 3,200
     - 1,348
   * - idle over full load (estimate)
     - 15%
     - 3.45%
   * - model minus block at any port but ``hrdata`` and the resets
     - 5 ps
     - at most +1.3 ps (TT hold), down to -21.2 ps
   * - reset pins, model minus block, SS
     - given in the integration notes
     - 235.0 ps (``core_rst_n``), 136.8 ps (``rx_rst_n``)

r36
---

r36 ended::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mrc-tall: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

with every figure as in r35, and every own check passed:
``idle_ratio: 857 unannotated drivers have no load and are counted apart``,
``parasitics for 53665 of 53673 drivers (99.99%)``, ``idle_ratio 3.45``,
and ``floorplan rules: all passed`` on the pins, global placement and final
databases. The verdict lines and the timing, IR and power items are in
``runs/signoff-r35/`` and ``runs/signoff-r36/``. The IR drop is 0.43% on
VDD and 0.51% on VSS (estimates).
