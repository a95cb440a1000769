r19: the grade's first layouts and their sign-off, SIGNOFF FAIL
=================================================================

The grade was built by ``make 1g1`` from release 1.1's patched copy at
909 ps (commit b1e7069), on release 1.1's die, pins and macro places, with
release 1.1's pin windows held free. Synthesis, placement, the tree, routing
and both repair rounds took about 2 minutes on 8 threads. Three layouts were
built and the third was signed off.

.. list-table::
   :header-rows: 1

   * - layout
     - settings
     - setup SS at placement (ps)
     - setup SS after the first repair round (ps)
     - setup SS, final (ps)
     - hold FF, final (ps)
     - SLVT
   * - A
     - release 1.0's
     - -8.5
     - +12.5
     - +1.9
     - +15.7
     - 2.0%
   * - B
     - A with synthesis at high effort
     - -8.5
     - +12.5
     - +1.9
     - +15.7
     - 2.0%
   * - C
     - margins: setup repair 25 ps, ECO setup repair 15 ps, setup slack
       kept by hold repair 15 ps
     - -8.5
     - +14.8
     - +15.1
     - +15.6
     - 1.8%

The slacks are the flow's own, on its extraction. Synthesis at 909 ps
estimated a 17 ps miss (44,467 cells, against 42,043 at 1.0 ns) and named
an output of the decoder link as its latest path. At high effort it built
both ways and kept the medium build as the better one, so B is A's netlist.

In A the second repair round took 10.6 ps of setup (+12.5 to +1.9 ps): hold
repair at FF put delay cells on the accumulators' inputs, which the loop's
long paths share with short ones, as on the starting point's worst path
(run r18). C gives hold repair a setup margin of 15 ps to keep, and the
setup repairs aim past the limit. Setup repair at placement and after the
tree changed nothing in any layout: its first endpoint,
``u_decision_store.next_bits[3]``, an SRAM read that only the tree's macro
clocks can mend, stops it before it starts. The first repair round on
extracted wires did the work. So detailed routing started from a global
route whose estimate read -32 ps at SS, against the plan's rule of starting
it only with timing nearly met. The extraction after detailed routing read
-20 ps, and the whole flow takes about 3 minutes.

Sign-off of layout C
--------------------

``signoff run signoff/mrc_1g1.toml`` on the build of layout C (working tree
of commit aa9bb0a, 11 minutes) ended::

    FAIL  placement    3 of 4 items passed, 146 s
            fail taps: 152.17 um (at most 30), from u_core_to_rx_sync._08_ at (24.624, 89.91) to a tap; 1581 cells are too far
    FAIL  bench        16 of 17 items passed, 85 s
            fail run/test=rx_reset,rx_period_ns=1.62: BENCH FAIL 2 failed checks, first: core gate wake: a RUN after an idle stretch starts one core_clk cycle late: 72 core_clk cycles from CMD to the first beat, 70 with the gate held open
    FAIL  goals        4 of 6 items passed, 0 s
            fail hold_slack_func_FF_ns: 0.008266 (at least 0.01)
            fail hold_slack_shift_FF_ns: 0.008266 (at least 0.01)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL mrc-1g1 (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, placement, goals, record; not applicable: antenna, rebuilt, levels, faults

Slack, clocks, sdc, constrained, exceptions, frozen (ports, pins, pin order,
outline against release 1.1's final DEF), routing, DRC, LVS, IR drop, power
and the RTL and equivalence checks passed. Setup at SS was +17.4 ps in func
(``u_adapt.copy0[1][25]`` to ``u_equalizer.record_sum0[35]``, the loop's
stage t) and +671.4 ps in shift. Hold at FF was +8.3 ps in both modes, on a
macro's write data input (``u_record_store.g_bank[2]``, ``wd_in[96]``). The
power check ran the workload at 0.909 ns (``period_ns=0.909``): 145.0 mW,
of which the SRAM views' 130.4 mW are estimates. The record check fails
until the grade has a row in ``runs/signoff.csv``.

Causes and fixes
----------------

- Taps. 292 taps had moved. Release 1.0's repair rounds lock every cell
  that stood before and then set it PLACED, which also turns the floorplan's
  fixed taps and clock roots into placed cells. In release 1.0 nothing moved
  them afterwards. In the grade, the second round's setup repair moves
  cells, and it moved 292 taps and the rx clock mux and gate (by up to
  3.2 um) and the AHB clock mux. Fix: ``eco_keep_status``, set by the grade,
  leaves fixed and firm cells as they are. Release 1.0 keeps its rounds, so
  its final DEF stays that of r14.
- Hold at FF. The flow's own figure was +15.6 ps, and sign-off read 7.3 ps
  less on the macro input, where release 1.0 saw up to 4 ps. Fix: the
  grade's ECO hold margin is 22 ps in place of 16.
- Bench. The locked bench of release 1.1 fails its two root-gate wake
  checks at 0.909 ns on release 1.1's unchanged RTL. It counts ``core_clk``
  cycles from the AHB address phase of the command, and the command register
  is written one ``hclk`` period later. At 1.0 ns that period is exactly 4
  core cycles, while at 0.909 ns it spans 4 or 5 core edges, so each count
  carries a cycle of jitter. The closed gate read 72 against 70 open, and
  two RUNs that both find the gate open read 71 and 70. The sign-off's own
  build of the bench, run with other periods, passes both checks at 0.87,
  0.889, 0.9 and 1.0 ns and fails one or both at 0.8, 0.92 and 0.95 ns. The
  bench is locked, so the run stays in ``signoff/pending`` with this reason,
  and so do the checks that need every run to pass: coverage, the mutant
  draw and the gate-level runs of that test.

Own checks on layout C
----------------------

Every own check passed::

    final clock_insertion at ss: pass: insertion 328.5 ps, limit 350 ps
    final clock_skew at ss: pass: skew 67.5 ps over 6871 sinks, limit 80 ps
    final clock_skew at ff: pass: skew 43.0 ps over 6871 sinks, limit 80 ps
    final lane_offset at ss: pass: largest offset 34.5 ps, limit 50 ps
    final lane_spread at ss: pass: widest spread 5.6 ps, limit 40 ps
    final lane_offset at ff: pass: largest offset 11.1 ps, limit 50 ps
    final lane_spread at ff: pass: widest spread 3.0 ps, limit 40 ps
    final slvt_share at ss: pass: 960 SLVT cells of 53919, 1.8 %, limit 10 %
    mrc_scan_tb: PASS
    mrc_reset_tb: PASS
    idle_ratio: core_clk period 909.0 ps in constraints/mrc_1g1_func.sdc, simulations at 909.0 ps
    idle_ratio 3.61
    floorplan rules: all passed

The abstract equals release 1.1's byte for byte (``compare_lef``), with 18
windows kept closed as in release 1.1's abstract where the grade had no
metal. The skew at SS rose from release 1.1's 35.3 ps to 67.5 ps, and the
moved rx clock roots are one suspect. The next layout shows whether it
returns.
