r32: release run of all five configurations, SIGNOFF PASS (release 1.4)
========================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
471b542 in a folder beside the lock, with its build folder empty at the
start. Nothing in the project or the lock changed while it ran. It took 93
minutes on this machine (23:57 to 01:30), with CI running beside it for its
first 10 (13 of 13 steps passed in 9.7 minutes), and ended with make's
status 0.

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
   * - ``mrc-1g1`` (release 1.2)
     - SIGNOFF PASS, 30 passed
     - sha256 3d48b97b..., r20's byte for byte
     - +17.4
     - +14.1
     - 54,362
   * - ``mrc-1g1b`` (release 1.3)
     - SIGNOFF PASS, 30 passed
     - sha256 36fb0ab0..., r29's byte for byte
     - +15.1
     - +11.6
     - 50,169
   * - ``mrc-eco2`` (release 1.4)
     - SIGNOFF PASS, 30 passed, frozen, goals and record (16 of 16) passed
     - sha256 f02f8e69..., r31's byte for byte
     - +15.1
     - +11.6
     - 50,169

The record check of ``mrc-eco2`` compared its figures with the rows that
r31 wrote for the first time. Beside each configuration the own checks
passed: check-final at SS and FF, the scan shift simulation through all 16
chains, the reset simulation, the idle ratio (3.80%, 3.83%, 3.61%, 3.61%
and 3.61%, estimates), the floorplan rules (with the 12 used spares for
release 1.4) and the views, whose LEF equals release 1.1's for the grade,
revision B and the fix. The verdict lines are in ``runs/signoff-r32/``::

    SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mrc-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mrc-1g1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mrc-1g1b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mrc-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing is open: ``signoff/pending`` is empty, and no item failed.
