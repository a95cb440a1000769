r15: release 1.0, make signoff with the release bars from a clean clone
=======================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of the release
commit b1b6d84, beside the lock, with an empty build folder. It synthesized
the RTL, built the layout to GDS with both ECO rounds, wrote and read back
the hand-off views with their parent checks, and then ran the sign-off
command in full with the release bars, beside the project's own checks. The
whole target took 33 minutes on 15 cores, 25 of them the sign-off command.

The final DEF equals r14's byte for byte (sha256 4173b7aa...), and every
figure repeated::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 786 s
    PASS  drc          3 of 3 items passed, 1517 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    final checks at ss: all passed
    final checks at ff: all passed
    mrc_scan_tb: PASS
    mrc_reset_tb: PASS
    idle_ratio 3.80
    idle_ratio: PASS, at most 15%

The report marks the run as a release run, with no check left out and
nothing pending. The record check compared the 16 main figures with
``runs/signoff.csv`` from r14, and the tables of the release 1.0 hand-off note (``doc/handoff.rst`` then, ``doc/handoff-1.0.rst`` now) were
written again from this run's logs with ``make handoff`` and came out equal
to r14's.

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r15
   * - setup, worst of all (func, SS)
     - +18.2 ps
     - +18.2 ps
   * - hold, worst of all (FF, both modes)
     - +12.8 ps
     - +12.8 ps
   * - placed cells, cell area
     - 50,201, 7,320.3 um2
     - 50,201, 7,320.3 um2
   * - power at TT, estimate
     - 137.2 mW
     - 137.2 mW
   * - core_clk insertion, skew at SS and FF
     - 329.1, 35.3 and 22.3 ps
     - 329.1, 35.3 and 22.3 ps
   * - rx lanes, offset and spread at SS
     - 27.2 and 13.7 ps
     - 27.2 and 13.7 ps
   * - idle ratio at TT, estimate
     - 3.80%
     - 3.80%

The views of this run read back as in r14: 57,302 of 57,382 drivers
annotated, setup +11.7 ps at SS and hold +15.7 ps at FF from the netlist and
SPEF, and the parent checks passed at SS, TT and FF.

DRC beyond the default draw ran on this layout's GDS in runs of their own:
``--only drc`` with seed 21 and with seed 22, each on 154 of the 770
windows, passed with 66,725 and 69,396 markers in the stock classes and none
beyond. A clean-clone CI run of 5b8f540, whose flow, testbench and
configuration equal the release's, passed 8 of 8 steps in 10 minutes.
