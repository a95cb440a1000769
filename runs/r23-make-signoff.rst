r23: make signoff on a clean clone, with the corrected bench
============================================================

``make signoff`` (without ``--release``) ran on a clean clone of commit
840344d in ``/work/rel17``, beside the lock, with its build folder empty.
It took 62 minutes on this machine (05:00 to 06:02 UTC), part of it beside
a CI run, and ended with make's status 2. Since 840344d the target runs all
three configurations even when one fails.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - final DEF
     - setup SS, func (ps)
     - hold FF (ps)
   * - ``mrc`` (release 1.0)
     - SIGNOFF FAIL, 28 passed; failed: lock
     - sha256 4173b7aa..., r14's byte for byte
     - +18.2
     - +12.8
   * - ``mrc-eco1`` (release 1.1)
     - SIGNOFF FAIL, 29 passed; failed: lock
     - sha256 f9e19802..., r17's byte for byte
     - +18.2
     - +13.4
   * - ``mrc-1g1`` (release 1.2, the grade)
     - SIGNOFF FAIL, 29 passed; failed: lock
     - sha256 3d48b97b..., r20's byte for byte
     - +17.4
     - +14.1

In each, the lock's only failed item is ``files: 1 of 90 locked files are
missing or changed: tb/mrc_tb.sv``: the locked copy is release 1.1's bench,
and the committed one has the root-gate checks of r22. The sign-off command
does not accept a pending row on the lock, so the runs end FAIL rather than
OPEN (run r22). Every other check passed in all three, among them bench 17 of
17, coverage, mutants, gatesim 24 of 24, goals (2, 9 and 6 of them), the
frozen tables of ECO 1 and the grade, and the record check, 16 of 16 each,
against the rows of r14, r17 and r20. The timing items of all three runs are
the same as r21's line for line.

The own checks of all three layouts passed with the figures of r14, r16 and
r20: insertion 329.1, 329.1 and 328.2 ps at SS; skew 35.3 and 22.3 ps for
releases 1.0 and 1.1 and 67.3 and 42.8 ps for the grade; SLVT 1.3%, 1.3%
and 1.8%; idle ratio 3.80%, 3.83% and 3.61%; scan shift through every chain,
the reset simulation, the floorplan rules, and the views.

Summaries and timing items of the three runs are in ``runs/signoff-r23/``.
