r25: release run of every configuration with the renewed lock, SIGNOFF PASS
===========================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
a0c2441 in a folder beside the lock, with its build folder empty at the
start. Nothing in the project or the lock changed while it ran. It took 62
minutes on this machine (07:04 to 08:07) and ended with make's status 0.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict with the release bars
     - final DEF
     - setup SS, func (ps)
     - hold FF (ps)
     - placed cells
   * - ``mrc`` (release 1.0)
     - SIGNOFF PASS, 29 passed, record compared
     - sha256 4173b7aa..., r14's byte for byte
     - +18.2
     - +12.8
     - 50,201
   * - ``mrc-eco1`` (release 1.1)
     - SIGNOFF PASS, 30 passed, frozen, goals and record passed
     - sha256 f9e19802..., r17's byte for byte
     - +18.2
     - +13.4
     - 50,583
   * - ``mrc-1g1`` (release 1.2, the grade)
     - SIGNOFF PASS, 30 passed, frozen, goals and record passed
     - sha256 3d48b97b..., r20's byte for byte
     - +17.4
     - +14.1
     - 54,362

Verdict lines::

    SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mrc-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mrc-1g1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check passed in all three (the lock holds the corrected bench of
commit c3a8768), and so did the bench (17 of 17), coverage, the mutant draw
and the gate-level runs of the grade at 0.909 ns, which r21 failed on the
old root-gate checks. Releases 1.0 and 1.1 are signed off again with the
corrected bench, and release 1.2 is signed off.

Own checks
----------

Every own check beside the command passed, for each configuration:

::

    final clock_insertion at ss: pass: insertion 328.2 ps, limit 350 ps   (grade)
    final clock_skew at ss: pass: skew 67.3 ps over 6871 sinks, limit 80 ps
    final clock_skew at ff: pass: skew 42.8 ps over 6871 sinks, limit 80 ps
    final slvt_share at ss: pass: 972 SLVT cells of 54362, 1.8 %, limit 10 %
    final lane_offset at ff: pass: largest offset 10.2 ps, limit 50 ps
    final lane_spread at ff: pass: widest spread 3.0 ps, limit 40 ps
    mrc_scan_tb: PASS
    mrc_reset_tb: PASS
    idle_ratio 3.61
    floorplan rules: all passed

Releases 1.0 and 1.1 gave insertion 329.1 ps, skew 35.3 and 22.3 ps,
1.3% SLVT and idle ratios of 3.80% and 3.83%, each as in r15 and r17. The
views of all three were built and read back, and the grade's LEF equals
release 1.1's.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - README (r20, r14, r17)
     - r25
   * - grade setup SS func / hold FF
     - +17.4 / +14.1 ps
     - +17.4 / +14.1 ps
   * - grade skew SS / FF
     - 67.3 / 42.8 ps
     - 67.3 / 42.8 ps
   * - grade idle ratio
     - 3.61%
     - 3.61%
   * - grade cell area, placed cells
     - 7,745.7 um2, 54,362
     - 7,745.7 um2, 54,362
   * - grade power (workload, TT), IR drop
     - 145.0 mW, 0.59% (estimates)
     - 145.0 mW, 0.59% (estimates)
   * - 1.0 / 1.1 setup SS, hold FF
     - +18.2, +12.8 / +13.4 ps
     - +18.2, +12.8 / +13.4 ps

No figure moved, and the record check of each configuration compared its
16 figures with ``runs/signoff.csv`` and passed, so that file is not
renewed. The summaries and timing items of the three runs are in
``runs/signoff-r25/``.

Not done in this run: DRC ran on the default draw of 154 windows only, as
in every whole run.
