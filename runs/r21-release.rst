r21: release run of every configuration, the grade held back by the bench
==========================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
67de55b in ``/work/rel12``, beside the lock, with its build folder empty. It
took 50 minutes on this machine (02:46 to 03:36) and ended with make's
status 2, from the grade's sign-off.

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
     - SIGNOFF FAIL, 26 passed; failed: bench, coverage, mutants, gatesim
     - sha256 3d48b97b..., r20's byte for byte
     - +17.4
     - +14.1
     - 54,362

Releases 1.0 and 1.1 are signed off again from committed files, as in r17,
with the grade's changes to the shared scripts in place.

The grade's four failures are the items that ``signoff/pending`` lists,
which the release bars do not allow to stay open: the run test=rx_reset of
the locked bench and the three checks that need it (run r19 gives the
cause). Everything else passed, the record check included, which compared
16 figures with the row that r20 wrote::

    FAIL  bench        16 of 17 items passed, 79 s
    ERROR coverage     1 of 2 items passed, 62 s
    ERROR mutants      0 of 1 items passed, 125 s
    FAIL  gatesim      22 of 24 items passed, 302 s
    PASS  frozen       4 of 4 items passed, 201 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL mrc-1g1 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults

The own checks of all three layouts passed. The grade's gave r20's figures
to the tenth: insertion 328.2 ps, skew 67.3 and 42.8 ps, lanes within 32.9
and 10.2 ps with spreads of 5.6 and 3.0 ps, 972 SLVT cells (1.8%), every
scan chain shifted, the reset simulation, the floorplan rules, the LEF equal
to release 1.1's, and an idle ratio of 3.61% with both simulations and the
SDC at 909.0 ps. Every figure in the README's table for release 1.2 is the
same in r21 as in r20.

The summaries and timing items of the three runs are in
``runs/signoff-r21/``. The grade's hand-off tables were written again from
r21's logs (``doc/handoff-1g1.rst``), and no figure changed.

Further DRC draws
-----------------

The sign-off's DRC runs its deck on 154 of the die's 770 windows. On the
grade's layout (final DEF 3d48b97b, the same in r20 and r21) it ran three
more draws, ``signoff run signoff/mrc_1g1.toml --only drc --seed N`` with N
of 2, 3 and 4, 8 minutes each. All three passed with no marker beyond the
rules that stock blocks break too. How far the draws overlap was not
recorded, so at most 616 of the 770 windows were checked.

Release 1.2 is therefore not made: its layout, views and hand-off are
complete and repeatable from committed files, and it waits on the bench.
