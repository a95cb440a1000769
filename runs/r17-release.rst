r17: release 1.1, make signoff with the release bars from a clean clone
=======================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of the release
1.1 commit 7ebcee5, beside the lock, with an empty build folder, on 15
cores. The target first rebuilt release 1.0: synthesis, the layout to GDS
with both ECO rounds, the hand-off views with their read-back and parent
checks, and the sign-off command's whole run of ``signoff/mrc.toml`` beside
release 1.0's own checks. It then applied the ECO 1 patch to a copy under
``build/eco1/src``, built ECO 1 on release 1.0's final database
(``make eco1``), wrote and read back the ECO layout's views, and ran the
whole sign-off of ``signoff/mrc_eco1.toml`` beside the ECO layout's own
checks. The whole target took 46 minutes, and ended with exit status 0.

Release 1.0 came out as released: its final DEF equals r14's byte for byte
(sha256 4173b7aa...), and its sign-off ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 430 s
    PASS  drc          3 of 3 items passed, 1002 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    final checks at ss: all passed
    final checks at ff: all passed
    mrc_scan_tb: PASS
    mrc_reset_tb: PASS
    idle_ratio 3.80
    idle_ratio: PASS, at most 15%

The ECO stage made the same changes as in r16::

    eco1: 668 nets changed by the new netlist
    eco1: 375 cells added, 91 removed
    eco1: 116 new clock sinks on leaf nets of release 1.0
    eco1: 195 scan pins connected again for the new flops' chain places
    eco1: 163 cells removed with those left driving nothing
    eco1: 775 nets of new cells routed again
    eco1: 0 router violations

and the ECO configuration's sign-off ended::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 351 s
            note: placement: frozen.except allows 163 changes
            note: clock_tree: frozen.except allows 116 changes
    PASS  mutants      2 of 2 items passed, 502 s
    PASS  slack        42 of 42 items passed, 538 s
    PASS  drc          3 of 3 items passed, 1266 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mrc-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    final checks at ss: all passed
    final checks at ff: all passed
    mrc_scan_tb: PASS
    mrc_reset_tb: PASS
    idle_ratio 3.83
    idle_ratio: PASS, at most 15%
    floorplan rules: all passed

Both reports mark the run as a release run, with no check left out and
nothing pending. Each record check compared its configuration's figures
with ``runs/signoff.csv`` (release 1.0's from r14, ECO 1's from r16); this
run wrote nothing there. The timing, clock, drop and power items of both
reports equal those of r14 and r16 line for line (``runs/signoff-r17/``,
read against ``runs/signoff-r14/timing.txt`` and
``runs/signoff-r16/timing.txt`` with diff). Release 1.1's hand-off note
(``doc/handoff.rst``) was written again from this run's ECO logs with
``make eco1-handoff HANDOFF_RUN=r17 HANDOFF_COMMIT=7ebcee5``, and its tables
came out equal to r16's.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1, r16
     - ECO 1, r17
   * - setup, worst of all (func, SS); shift (SS)
     - +18.2 ps; +789.4 ps
     - +18.2 ps; +789.4 ps
   * - hold at FF, func and shift
     - +13.4 and +13.4 ps
     - +13.4 and +13.4 ps
   * - cells added, removed, resized, moved
     - 545, 163, 0, 0
     - 545, 163, 0, 0
   * - nets rerouted
     - 1,162
     - 1,162
   * - placed cells, cell area
     - 50,583, 7,385.4 um2
     - 50,583, 7,385.4 um2
   * - core_clk insertion, skew at SS and FF
     - 329.1, 35.3 and 22.3 ps
     - 329.1, 35.3 and 22.3 ps
   * - rx lanes, offset and spread at SS
     - 27.2 and 13.7 ps
     - 27.2 and 13.7 ps
   * - idle ratio at TT, estimate
     - 3.83%
     - 3.83%
   * - power on the workload at TT, estimate
     - 137.3 mW
     - 137.3 mW
   * - mutants caught, default draw (all, control)
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - RTL coverage, lines and branches
     - 99.6%, 99.0%
     - 99.6%, 99.0%

The ECO layout's views read back as the integration notes give them for r16:
57,685 of 57,765 drivers annotated, setup +11.7 ps at SS and hold +16.0 ps
at FF from the netlist and SPEF, and the parent checks passed at SS, TT and
FF. Its abstract equals release 1.0's byte for byte (read with cmp in this
run's build). Release 1.0's views read back as in r15 (hold +15.7 ps at FF).

Not run here: DRC beyond the default draw of 154 windows, and the mutant
draws with other seeds (``doc/verification.rst``). The ECO's final DEF
(sha256 f9e19802...) could not be compared with r16's, whose build is no
longer on the machine; the figures above are what was compared.

An earlier release attempt, in a clone that did not sit beside the lock,
reached SIGNOFF PASS on release 1.0 with the lock check not applicable and
the same final DEF; it was stopped there and is not counted as a release
run.
