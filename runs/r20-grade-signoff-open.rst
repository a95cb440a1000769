r20: the grade's layout with fixed taps and SRAM hold margin, SIGNOFF OPEN
===========================================================================

Run r19's sign-off failed on the taps, on hold at FF and on the locked
bench. Commit e1edd33 changed the grade's repair rounds for the first two,
and commit 0cf2375 listed the bench's two root-gate wake checks as pending
(run r19 gives the cause). The layout was built by the grade's flow on the
working build of commit 0cf2375, and ``signoff run signoff/mrc_1g1.toml
--record`` ran on it (11 minutes) with the project's own checks beside it.

Changes since r19
-----------------

- ``eco_keep_status``. The taps and clock roots are FIXED or LOCKED from
  the floorplan on. Release 1.0's rounds set every LOCKED cell PLACED after
  their legalization, so the grade's rounds now lock only placed cells and
  free only those again. A first try that still freed every LOCKED cell
  left the taps where they were in the first round and let the second
  round move them again, and sign-off failed the taps once more (1,615
  cells too far). With the fix, no tap and no clock root moved, and the rx
  clock mux and gate stand where the floorplan put them.
- ``eco_macro_hold_uncertainty``. The sign-off's FF parasitics, read into
  the flow's timer on r19's layout, gave the SRAM write data inputs 8.2 ps
  of hold where the flow's own extraction gave 17.0 ps on the same pin.
  Flop endpoints did not differ so. A global ECO hold margin of 22 ps
  (tried first) added 4,043 hold cells. In place of that, the ECO rounds
  give the 24 SRAM clock pins a hold uncertainty of 19 ps and then 25 ps.
  At 19 ps the second round's repair reached its target on global routes
  and lost 7.5 ps once its delay cells were routed, so 25 ps was kept. The
  grade has 6,334 hold delay cells against release 1.1's 5,818.

.. list-table::
   :header-rows: 1

   * - layout
     - ECO hold setting
     - setup SS, flow (ps)
     - hold FF, flow (ps)
     - placed cells
     - sign-off hold FF (ps)
   * - r19 C
     - margin 16 ps
     - +15.1
     - +15.6
     - 53,919
     - +8.3
   * - trial
     - margin 22 ps
     - +15.3
     - +21.2
     - 57,962
     - not run
   * - trial
     - SRAM clock pins 19 ps
     - +15.1
     - +16.1
     - 54,237
     - not run
   * - r20
     - SRAM clock pins 25 ps, taps kept
     - +15.1
     - +15.3
     - 54,362
     - +14.1

Sign-off
--------

::

    OPEN  coverage     1 of 2 items passed, 56 s
    OPEN  bench        16 of 17 items passed, 81 s
    OPEN  mutants      0 of 1 items passed, 121 s
    PASS  frozen       4 of 4 items passed, 212 s
    PASS  placement    4 of 4 items passed, 213 s
    OPEN  gatesim      22 of 24 items passed, 308 s
    PASS  power        5 of 5 items passed
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mrc-1g1 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record

Every check that does not run the bench passed: slack, clocks, electrical,
sdc, constrained, exceptions, crossings, frozen (ports, pins, pin order and
outline against release 1.1's final DEF), placement, routing, DRC on the
default draw of 154 windows, LVS, IR drop, power, equivalence and the RTL
check. The open items are exactly the pending rows of the locked bench's
root-gate wake checks (run r19). The bench's other 16 runs passed at
0.909 ns, and so did the gate-level runs of those tests on the synthesized
and final netlists. The summary and the timing items are in
``runs/signoff-r20/``.

- Setup at SS: +17.4 ps in func, from ``u_adapt.copy0[1][25]`` to
  ``u_equalizer.record_sum0[35]`` (stage t of the adaptation loop), and
  +671.4 ps in shift. TNS 0.
- Hold at FF: +14.1 ps in both modes, from ``u_sequencer.target[6]`` to the
  scan input of ``u_adapt.accumulator[1][9]``.
- Power on the workload at TT, ``core_clk`` at 0.909 ns as the check
  states: 145.0 mW, of which 130.4 mW are the SRAMs' (estimate). IR drop
  0.59% (estimate).
- Placed cells 54,362, cell area 7,745.7 um2, synthesized cells 44,443.

Own checks
----------

::

    final clock_insertion at ss: pass: insertion 328.2 ps, limit 350 ps
    final clock_skew at ss: pass: skew 67.3 ps over 6871 sinks, limit 80 ps
    final clock_skew at ff: pass: skew 42.8 ps over 6871 sinks, limit 80 ps
    final lane_offset at ss: pass: largest offset 32.9 ps, limit 50 ps
    final lane_spread at ss: pass: widest spread 5.6 ps, limit 40 ps
    final lane_offset at ff: pass: largest offset 10.2 ps, limit 50 ps
    final lane_spread at ff: pass: widest spread 3.0 ps, limit 40 ps
    final slvt_share at ss: pass: 972 SLVT cells of 54362, 1.8 %, limit 10 %
    mrc_scan_tb: PASS
    mrc_reset_tb: PASS
    floorplan rules: all passed
    compare_lef: build/1g1/views/mrc.lef equals build/eco1/views/mrc.lef
    idle_ratio: core_clk period 909.0 ps in constraints/mrc_1g1_func.sdc, simulations at 909.0 ps
    idle_ratio: idle     standard cells 0.5284 mW, total 3.6220 mW, macros 3.0936 mW left out
    idle_ratio: workload standard cells 14.6544 mW, total 88.0646 mW, macros 73.4101 mW left out
    idle_ratio 3.61

The idle ratio and the power figures are estimates, since the cells around
the SRAMs are timed on the macros' typical-only views. The skew at SS stays at 67 ps with
the roots held, so the moved roots of r19 were not its cause. The tree
builder of the grade spends skew on setup within its 60 ps aim, and the
earliest sinks (a record reader's sample registers, 261 ps) launch paths
that it shortened. The earliest sink in release 1.1 was at 293.8 ps.

What was not run: DRC beyond the default draw, and the mutant draw, which
cannot start while one bench run fails.
