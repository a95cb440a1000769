r14: whole sign-off on the final layout, SIGNOFF PASS
=====================================================

After r13's slew miss the ECO got its second round (commit ccb8b24), and the
layout was rebuilt from the committed files. The first ECO round repeated
main2's figures (6,275 nets routed again, setup +12.0 ps, hold +14.7 ps in
the flow), as did the lane chains and the clock insertion at SS. The second
round changed 66 nets: the
delay cell ``hold7391`` became its SLVT twin in place and kept its wires,
and hold repair on the extracted database added 32 delay cells. The flow's
own figures at the end were setup +12.0 ps at SS, hold +15.7 ps at FF and a
worst slew of 288.9 ps at SS.

The sign-off command ran in full with ``--record`` on a clean clone of
ccb8b24 beside the lock. It took 37 minutes and ended::

    PASS  electrical   13 of 13 items passed, 1002 s
    PASS  slack        42 of 42 items passed, 1012 s
    PASS  rtl          7 of 7 items passed, 1373 s
    PASS  drc          3 of 3 items passed, 2210 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds its figures. The own checks ran on the same
layout in ``build/mrc``, the working build folder of ccb8b24, from which the
whole run's layout came (the same final DEF and GDS by sha256).

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r14
     - limit or goal
   * - setup, worst of both modes and three corners
     - +25.9 ps (func, SS)
     - +18.2 ps (func, SS)
     - 0
   * - hold at FF, func and shift
     - +5.7 and +3.5 ps
     - +12.8 and +12.8 ps
     - 0 (10 ps aimed for)
   * - worst slew at SS
     - not read
     - 290.2 ps
     - 320 ps
   * - placed cells, cell area
     - 47,508, 7,177 um2
     - 50,201, 7,320 um2
     - about 50,000
   * - die area
     - 75,948.8 um2
     - 75,948.8 um2
     - 76,000 um2
   * - power on the workload at TT, estimate
     - 137.1 mW
     - 137.2 mW
     -
   * - static IR drop, worst rail, estimate
     - 0.56%
     - 0.64% (4.5 mV, VSS)
     - 3%
   * - lines and branches covered
     - 98.9% and 98.4%
     - 99.6% and 99.0%
     - 90%
   * - mutants caught, default draw
     - 93.3% and 75.0%
     - 96.7% and 85.0%
     - 85% and 70%
   * - core_clk insertion at SS, skew at SS and FF (``make check-final``)
     - 325.3, 41.8 and 30.1 ps
     - 329.1, 35.3 and 22.3 ps
     - 350 and 80 ps
   * - rx lanes, largest offset and spread at SS (``make check-final``)
     - 34.5 and 4.8 ps
     - 27.2 and 13.7 ps
     - 50 and 40 ps
   * - idle ratio at TT, estimate (``make idle-ratio``)
     - 3.96%
     - 3.80% (0.499 against 13.12 mW)
     - 15%

The RTL check pairs every register and proves 26,115 of its 26,223 compare
points, and 108 bits of the equalizer's record sums rest on 20,000 random
cycles. The hand-off views of this layout were built and read back with
``make views``, and the parent checks passed at SS, TT and FF.

Not checked in this run: the release bars, which need a run of their own
(r15), and DRC beyond the 154 windows of the default draw, which seeds 21
and 22 cover in runs of their own.
