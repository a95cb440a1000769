r30: release run of all four configurations, SIGNOFF PASS (release 1.3)
========================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
8a90d70 in a folder beside the lock, with its build folder empty at the
start. Nothing in the project or the lock changed while it ran. It took 85
minutes on this machine (17:41 to 19:06), with CI running beside it for its
first 10, and ended with make's status 0.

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
   * - ``mrc-1g1b`` (release 1.3, revision B)
     - SIGNOFF PASS, 30 passed, frozen, goals and record passed
     - sha256 36fb0ab0..., r29's byte for byte
     - +15.1
     - +11.6
     - 50,169

Verdict lines::

    SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mrc-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mrc-1g1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mrc-1g1b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Releases 1.0, 1.1 and 1.2 came out byte for byte as before with revision
B's scripts, their settings off, and revision B came out as in r29. The
record check of ``mrc-1g1b`` compared its figures with the rows that r29
wrote for the first time, and passed 16 of 16 items.

Own checks
----------

Every own check beside the command passed, for each configuration. Those of
revision B::

    final clock_insertion at ss: pass: insertion 322.3 ps, limit 350 ps
    final clock_skew at ss: pass: skew 43.1 ps over 6871 sinks, limit 80 ps
    final slvt_share at ss: pass: 842 SLVT cells of 50169, 1.7 %, limit 10 %
    final hold_cells at ss: pass: 1861 hold delay cells of 50169 placed cells, limit 3200
    final clock_skew at ff: pass: skew 29.2 ps over 6871 sinks, limit 80 ps
    mrc_reset_tb: PASS
    idle_ratio 3.61
    idle_ratio: PASS, at most 15%
    floorplan rules: all passed

The scan shift simulation passed through all 16 chains of each of the four
final netlists (64 chain lines reading pass), the rx lanes passed at SS and
FF, and the three floorplan-rule runs of the grade and of revision B passed,
the spare rule of revision B included. The views of each configuration
were read back, and the LEF of the grade and of revision B equalled release
1.1's. The figures of releases 1.0 to 1.2 equal r25's.

Excerpts of the four sign-off reports are in ``runs/signoff-r30/``.

Not checked
-----------

- The run used the machine's 15 cores for the flow at 8 threads and the
  sign-off beside it, and CI shared them for the first 10 minutes. The time
  is therefore not a clean figure for the release run alone.
