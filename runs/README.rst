Runs
====

Each row is one flow run that decided something. Up to r04, timing is at the
SS corner (0.63 V, 100 C) with the flow's constraints, 5% OCV derates and the
clocks' uncertainty, on placement parasitics estimated by the placer. r05 is
routed and its timing is the sign-off command's, on extracted parasitics, in
both modes at SS, TT and FF; its hold column is mode func at FF.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - core_clk WNS (ps)
     - hold
     - overflow
     - DRC
     - cells placed
     - cell area (um2)
   * - `r01 <r01-first-placement.rst>`_
     - before b90fb94, TAPS 8
     - global and detailed placement
     - -2,352
     - -12,479
     - +137
     - not run
     - not run
     - not run
     - 48,725
     - 7,028
   * - `r02 <r02-bank-strips-and-region.rst>`_
     - before b90fb94, TAPS 8
     - trial clock tree
     - -1,021
     - -1,189
     - -5
     - not run
     - 774 tracks, then 0
     - not run
     - 44,092
     - 6,703
   * - `r03 <r03-taps.rst>`_
     - before b90fb94, TAPS 8 and 10
     - placement
     - -841
     - -894
     - +17 (TAPS 10)
     - not run
     - not run
     - not run
     - 43,354 and 45,533
     - 6,628 and 7,034
   * - `r04 <r04-trial-tree.rst>`_
     - 76d66b4, TAPS 10
     - trial clock tree
     - met (0)
     - 0
     - +4.7 at placement
     - not run
     - not run
     - not run
     - 43,875 (44,341 with the tree)
     - 6,845
   * - `r05 <r05-first-route-and-signoff.rst>`_
     - 2c15628, TAPS 10
     - routed, filled, GDS, whole sign-off
     - met (0) in func, hold in shift -62
     - 0
     - 0.000
     - +1.0 ps (func, FF)
     - 0
     - 0 (beyond stock rules)
     - 47,372
     - 7,172
   * - `r06 <r06-committed-flow.rst>`_
     - 2c15628, flow ce6c770
     - routed, filled, GDS (flow only)
     - met (flow timing)
     - 0
     - 0.000
     - +4.5 ps (flow, FF)
     - 0
     - not run
     - 47,299
     - 7,159
   * - `r08 <r08-lanes-and-macro-clocks.rst>`_
     - 2c15628, flow of d0a383a
     - routed with ECO, GDS, final checks (flow only)
     - +11.7 (flow, SS, extracted)
     - 0
     - +11.7
     - +4.8 ps (flow, FF, after the ECO)
     - 0
     - 0 (router)
     - 47,508
     - 7,177
   * - `r09 <r09-signoff.rst>`_
     - 2c15628, flow d0a383a
     - routed with ECO, GDS, whole sign-off
     - +25.9 (sign-off, worst of all)
     - 0
     - +25.9
     - +3.5 ps (sign-off, worst of all)
     - 0
     - 0 (beyond stock rules)
     - 47,508
     - 7,177
   * - `r10 <r10-signoff-pass.rst>`_
     - 2c15628, flow a381e05
     - routed with ECO, GDS, whole sign-off: SIGNOFF PASS
     - +25.9 (sign-off, worst of all)
     - 0
     - +25.9
     - +3.5 ps (sign-off, worst of all)
     - 0
     - 0 (beyond stock rules)
     - 47,508
     - 7,177
   * - `r11 <r11-make-signoff.rst>`_
     - 2c15628, flow f0c829e
     - ``make signoff`` from a clean clone: SIGNOFF PASS and own checks
     - +25.9 (sign-off, worst of all)
     - 0
     - +25.9
     - +3.5 ps (sign-off, worst of all)
     - 0
     - 0 (beyond stock rules)
     - 47,508
     - 7,177
   * - `r12 <r12-hold-margin-and-lanes.rst>`_
     - 2c15628, flow 02f2de2, synthesis names 904fb08
     - four builds to GDS, sign-off timing (``--only slack``)
     - +18.2 (sign-off, worst of all, main2)
     - 0
     - +18.2
     - +13.3 ps (sign-off, worst of all, main2)
     - 0
     - 0 (router)
     - 50,168
     - 7,318
   * - `r13 <r13-signoff-slew-miss.rst>`_
     - 2c15628, a90be51
     - whole sign-off with ``--record``: one slew miss, SIGNOFF FAIL
     - +18.2 (sign-off, worst of all)
     - 0
     - +18.2
     - +13.3 ps (sign-off, worst of all)
     - 0
     - 0 (beyond stock rules)
     - 50,168
     - 7,318
   * - `r14 <r14-signoff-pass.rst>`_
     - 2c15628, ccb8b24
     - routed with the two-round ECO, whole sign-off with ``--record``:
       SIGNOFF PASS
     - +18.2 (sign-off, worst of all)
     - 0
     - +18.2
     - +12.8 ps (sign-off, worst of all)
     - 0
     - 0 (beyond stock rules)
     - 50,201
     - 7,320
   * - `r15 <r15-release.rst>`_
     - 2c15628, b1b6d84 (release 1.0)
     - ``make signoff`` with ``--release`` from a clean clone: SIGNOFF PASS,
       release bars and own checks
     - +18.2 (sign-off, worst of all)
     - 0
     - +18.2
     - +12.8 ps (sign-off, worst of all)
     - 0
     - 0 (beyond stock rules)
     - 50,201
     - 7,320
   * - `r16 <r16-eco1-signoff-pass.rst>`_
     - 449da9b (ECO 1 patch on 2c15628)
     - ECO 1 on r14's database, whole sign-off of ``mrc-eco1`` with
       ``--record``: SIGNOFF PASS
     - +18.2 (sign-off, worst of all)
     - 0
     - +18.2
     - +13.4 ps (sign-off, worst of all)
     - 0
     - 0 (beyond stock rules)
     - 50,583
     - 7,385
   * - `r17 <r17-release.rst>`_
     - 7ebcee5 (release 1.1)
     - ``make signoff`` with ``--release`` from a clean clone: release 1.0
       and ECO 1 rebuilt, SIGNOFF PASS on both, release bars and own checks
     - +18.2 (sign-off, worst of all, both)
     - 0
     - +18.2
     - +12.8 ps (``mrc``), +13.4 ps (``mrc-eco1``)
     - 0
     - 0 (beyond stock rules)
     - 50,201 and 50,583
     - 7,320 and 7,385
   * - `r18 <r18-grade-start.rst>`_
     - 7ebcee5 (release 1.1), timed at 0.909 ns
     - release 1.1's routed database with the grade's constraints, SS,
       sign-off parasitics: the grade's starting point
     - -73.6
     - -14,097
     - -73.6
     - not run
     - 0
     - not run
     - 50,583
     - 7,385
   * - `r19 <r19-grade-first-layouts.rst>`_
     - 1.1 GHz grade, b1e7069
     - three layouts of the grade; whole sign-off of the third: SIGNOFF
       FAIL (taps, hold at FF, locked bench, no record row)
     - +17.4 (sign-off, worst of all)
     - 0
     - +17.4
     - +8.3 ps (sign-off, worst of all)
     - 0
     - 0 (beyond stock rules)
     - 53,919
     - 7,715
   * - `r20 <r20-grade-signoff-open.rst>`_
     - 1.1 GHz grade, 0cf2375
     - taps kept fixed and SRAM hold margin; whole sign-off with
       ``--record``: SIGNOFF OPEN, only the locked bench's pending rows open
     - +17.4 (sign-off, worst of all)
     - 0
     - +17.4
     - +14.1 ps (sign-off, worst of all)
     - 0
     - 0 (beyond stock rules)
     - 54,362
     - 7,746
   * - `r21 <r21-release.rst>`_
     - 67de55b
     - ``make signoff`` with ``--release`` from a clean clone: releases 1.0
       and 1.1 SIGNOFF PASS again; the grade SIGNOFF FAIL on the pending
       bench items alone
     - +17.4 (grade), +18.2 (1.0, 1.1)
     - 0
     - +17.4
     - +14.1 ps (grade), +12.8 and +13.4 ps
     - 0
     - 0 (beyond stock rules)
     - 50,201, 50,583 and 54,362
     - 7,320, 7,385 and 7,746

   * - `r22 <r22-bench-root-gate.rst>`_
     - c3a8768 (testbench only)
     - corrected root-gate checks: test=rx_reset at nine periods and four
       offsets; whole sign-off of the grade's r20 layout and function checks
       of 1.0 and 1.1: SIGNOFF FAIL on the stale locked bench alone
     - +17.4 (grade, sign-off)
     - 0
     - +17.4
     - +14.1 ps (grade, sign-off)
     - 0
     - 0 (beyond stock rules)
     - 54,362
     - 7,746

   * - `r23 <r23-make-signoff.rst>`_
     - 840344d
     - ``make signoff`` from a clean clone: all three configurations SIGNOFF
       FAIL on the stale locked bench alone, final DEFs of r14, r17 and r20
       byte for byte
     - +17.4 (grade), +18.2 (1.0, 1.1)
     - 0
     - +17.4
     - +14.1 ps (grade), +12.8 and +13.4 ps
     - 0
     - 0 (beyond stock rules)
     - 50,201, 50,583 and 54,362
     - 7,320, 7,385 and 7,746

   * - `r24 <r24-ci-beside-lock.rst>`_
     - d23f909 (CI steps only)
     - CI on a clean clone beside the lock: the early sign-off run failed on
       the stale locked bench, and is left out of CI until the lock is
       renewed; 10 of 10 steps passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

   * - `r25 <r25-release.rst>`_
     - a0c2441
     - release run of all three configurations with the renewed lock:
       SIGNOFF PASS each with the release bars, final DEFs of r14, r17 and
       r20 byte for byte
     - +17.4 (grade), +18.2 (1.0, 1.1)
     - 0
     - +17.4
     - +14.1 ps (grade), +12.8 and +13.4 ps
     - 0
     - 0 (beyond stock rules)
     - 50,201, 50,583 and 54,362
     - 7,320, 7,385 and 7,746

   * - `r26 <r26-hold-census.rst>`_
     - r20's layout (0cf2375)
     - census of the grade's 6,334 hold delay cells by class, cause and
       stage; no layout built
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 54,362
     - 7,746

   * - `r27 <r27-parasitic-correlation.rst>`_
     - r20's layout (0cf2375)
     - the flow's hold at FF against the sign-off's parasitics of r20; via
       resistance ruled out; no layout built
     - not run
     - not run
     - not run
     - gap up to 4 ps at flops, 7.3 ps at SRAM inputs
     - not run
     - not run
     - 54,362
     - 7,746

   * - `r28 <r28-extraction-fix.rst>`_
     - 8231686 (revision B, b4 and b5)
     - the cause, the two extractors, and timing on OpenROAD's extraction
       behind a setting; sign-off items on b4 and b5
     - +20.5 (b4)
     - 0
     - +20.5
     - +10.0 and +9.0 ps (b4), +4.2 ps (b5)
     - 0
     - not run
     - 50,130 (b5)
     - 7,499 (b5, flow)

   * - `r29 <r29-revision-b.rst>`_
     - 2c68dde (revision B, b7)
     - revision B's layouts b1 to b7; SIGNOFF PASS for ``mrc-1g1b`` with
       its record rows written; every own check passed
     - +15.1
     - 0
     - +15.1
     - +11.6 ps
     - 0
     - 0 (beyond stock rules)
     - 50,169
     - 7,503

   * - `r30 <r30-release.rst>`_
     - 8a90d70
     - release run of all four configurations: SIGNOFF PASS each with the
       release bars, final DEFs of r14, r17, r20 and r29 byte for byte
     - +15.1 (revision B), +17.4 (grade), +18.2 (1.0, 1.1)
     - 0
     - +15.1
     - +11.6 ps (revision B), +14.1, +12.8 and +13.4 ps
     - 0
     - 0 (beyond stock rules)
     - 50,169, 54,362, 50,201 and 50,583
     - 7,503, 7,746, 7,320 and 7,385

   * - `r31 <r31-metal-fix-b1.rst>`_
     - 3a57194 (metal fix B1)
     - metal fix B1 on revision B's final layout with 12 spare cells and
       24 rerouted nets; four sign-off runs, the last SIGNOFF PASS for
       ``mrc-eco2`` with its record rows written; every own check passed
     - +15.1
     - 0
     - +15.1
     - +11.6 ps
     - 0
     - 0 (beyond stock rules)
     - 50,169
     - 7,503

   * - `r32 <r32-release.rst>`_
     - 471b542
     - release run of all five configurations: SIGNOFF PASS each with the
       release bars, final DEFs of r14, r17, r20, r29 and r31 byte for byte
     - +15.1 (revision B and the fix), +17.4 (grade), +18.2 (1.0, 1.1)
     - 0
     - +15.1
     - +11.6 ps (revision B and the fix), +14.1, +12.8 and +13.4 ps
     - 0
     - 0 (beyond stock rules)
     - 50,169, 54,362, 50,201 and 50,583
     - 7,503, 7,746, 7,320 and 7,385

   * - `r33 <r33-tall-floorplan.rst>`_
     - fa10a06 to e21b23d (derivative T)
     - nine trial trees on the derivative's first floorplans, with a global
       route over each; the last met 350 ps insertion and 80 ps skew
     - +26.8 (trial, global routes)
     - 0
     - +26.8
     - not run
     - 0
     - not run
     - 44,872
     - not read
   * - `r34 <r34-tall-first-layouts.rst>`_
     - e21b23d to b33b191 (derivative T)
     - five routed layouts; a crossing item of the sign-off and the views'
       model bound failed, and the model was found to carry no derates
     - +15.6 to +33.5
     - 0
     - +15.6
     - +11.5 to +11.6 ps
     - 0
     - 0
     - not read
     - not read
   * - `r35 <r35-tall-signoff.rst>`_
     - 69cc7f9 and 408fca3 (derivative T)
     - ``make signoff-tall``: r35 all sign-off checks but the record, two
       own checks failed; r36 SIGNOFF PASS with its record rows written and
       every own check passed
     - +15.9
     - 0
     - +15.9
     - +11.6 ps
     - 0
     - 0 (beyond stock rules)
     - 47,186
     - 7,272

   * - `r37 <r37-release.rst>`_
     - d25f205
     - release run of all six configurations: SIGNOFF PASS each with the
       release bars, final DEFs of r14, r17, r20, r29, r31 and r35 byte for
       byte, every own check passed
     - +15.9 (derivative T), +15.1, +17.4, +18.2
     - 0
     - +15.1
     - +11.6 ps (derivative T, revision B and the fix)
     - 0
     - 0 (beyond stock rules)
     - 47,186 (derivative T)
     - 7,272 (derivative T)

Checks written by the project are listed in `checks.rst <checks.rst>`_ with
the bad input that each was seen to fail on.
