r37: release run of all six configurations, SIGNOFF PASS (release 2.0)
======================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
d25f205 in a folder beside the lock, with its build folder empty at the
start. Nothing in the project or the lock changed while it ran. It took 129
minutes on this machine (05:29 to 07:38) and ended with make's status 0. CI
(17 of 17 steps) had passed on a clean clone of the same commit in 10.0
minutes just before it.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict with the release bars
     - final DEF
   * - ``mrc`` (release 1.0)
     - SIGNOFF PASS, 29 passed, record compared
     - sha256 4173b7aa..., r14's byte for byte
   * - ``mrc-eco1`` (release 1.1)
     - SIGNOFF PASS, 30 passed
     - sha256 f9e19802..., r17's byte for byte
   * - ``mrc-1g1`` (release 1.2)
     - SIGNOFF PASS, 30 passed
     - sha256 3d48b97b..., r20's byte for byte
   * - ``mrc-1g1b`` (release 1.3)
     - SIGNOFF PASS, 30 passed
     - sha256 36fb0ab0..., r29's byte for byte
   * - ``mrc-eco2`` (release 1.4)
     - SIGNOFF PASS, 30 passed
     - sha256 f02f8e69..., r31's byte for byte
   * - ``mrc-tall`` (release 2.0)
     - SIGNOFF PASS, 29 passed, record compared with r36's rows (17 of 17)
     - sha256 013cfae1..., r35's and r36's byte for byte

Every own check of every configuration passed: 12 ``final checks at ...:
all passed`` lines, six ``idle_ratio: PASS``, six scan shift and six reset
simulations, and 11 ``floorplan rules: all passed`` lines. Derivative T's
figures equal r35's: setup +15.9 ps at SS in func and +783.2 ps in shift,
hold +11.6 ps at FF in both modes, insertion 301.8 ps, skew 54.0 and
44.0 ps, 18,094 cycles a pass, 7,272.1 um2 of cells, 137.6 mW and an IR drop
of 0.51% (estimates), and coverage of 99.6% of lines and 99.0% of branches
with 29 of 30 and 17 of 20 mutants caught. The verdict lines of each
configuration and derivative T's timing, IR, power and coverage figures are
in ``runs/signoff-r37/``.

The sign-off's RTL check notes for each configuration that 108 of its
compare points rest on 20,000 random cycles and not on a proof, as in the
earlier release runs.
