Releases
========

``mrc`` has been handed off five times. Release 1.0 is the first layout at a
1.0 GHz core clock. Release 1.1 adds the CHANGES register to it by a
functional ECO. Release 1.2 is a 1.1 GHz grade of release 1.1 for the same
slot, release 1.3 is that grade laid out anew as revision B, and release 1.4
is a metal fix of revision B. Release 2.0, derivative T, lays release 1.4's
function out anew at 1.0 GHz for a second SoC's tall slot. Each release
is a configuration of the sign-off command, built by make from this
repository, and only its SIGNOFF PASS with the release bars counts as signed
off. Figures that rest on the typical-only SRAM views are estimates.

Release 1.0
-----------

Release 1.0 is the first hand-off of ``mrc`` to chip integration. It
consists of the GDS, the final netlist, the constraints of both modes, the
abstract and timing views (``make views``), the run records in ``runs/`` and
the one-page `hand-off note <handoff-1.0.rst>`__.

.. image:: images/mrc_routed.png
   :width: 600
   :alt: Routed design: record macros in the north and south rows, the
         decision macros at the north-east, and the logic in the middle band
         coloured by unit

The picture is the routed design of run r14, cells only. The colours, from
west to east, are capture (orange), record store and readers (blue), aligner
(purple), equalizer (green), adaptation (yellow), Viterbi detector (red),
decision store, output and control (teal) and registers (amber). Clock, hold
and repair buffers and the coefficient registers, which carry a top-level
name, are dark grey. The large grey blocks are the SRAM macros. The later
pictures use the same colours.

The release commit is b1b6d84. Its figures come from run r14, the whole
sign-off on the layout of commit ccb8b24, whose flow, constraints and RTL the
release commit holds unchanged. The release run r15 (``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of b1b6d84) built the same final
DEF from committed files in 33 minutes. It ended SIGNOFF PASS with the
release bars and nothing open, and every own check passed with the figures
of r14 (`run r15 <../runs/r15-release.rst>`__). When release 1.0 was
handed off, the commits after the release commit added only run records and
documents.

.. list-table:: Release 1.0
   :header-rows: 1

   * - target
     - limit
     - measured
     - source
   * - setup at SS, TT and FF, 5% OCV, both modes
     - 0 ps slack (10 ps aimed for)
     - +18.2 ps (func, SS)
     - sign-off, r14
   * - hold in mode func at SS, TT and FF
     - 0 ps slack (10 ps aimed for)
     - +12.8 ps (FF)
     - sign-off, r14
   * - hold in mode shift at SS, TT and FF
     - 0 ps slack (10 ps aimed for)
     - +12.8 ps (FF)
     - sign-off, r14
   * - throughput (``bench_pass_cycles``)
     - 18,500 cycles
     - 18,094
     - testbench workload run, sign-off r14
   * - core_clk insertion at SS, root gates included
     - 350 ps
     - 329.1 ps
     - ``make check-final``, r14 layout
   * - core_clk skew at SS and FF, SRAM clock pins and always-on flops
       included
     - 80 ps
     - 35.3 and 22.3 ps
     - ``make check-final``, r14 layout
   * - rx lane data minus clock at the capture flops, SS and FF
     - within 50 ps
     - within 27.2 and 11.3 ps
     - ``make check-final``, r14 layout
   * - spread between the rx lanes, SS and FF
     - 40 ps
     - 13.7 and 7.1 ps
     - ``make check-final``, r14 layout
   * - idle standard-cell power over full load
     - 15%
     - 3.80% (0.499 against 13.12 mW at TT)
     - ``make idle-ratio``, r14 layout
   * - power on the workload, TT
     - none
     - 137.2 mW, estimate
     - sign-off, r14
   * - SLVT share
     - 28% of cells
     - 1.3% (656 of 50,168)
     - ``make check-final``, r14 layout
   * - die area (outline 1.6:1 at 52% starting utilization)
     - 76,000 um2
     - 75,948.8 um2, 347.27 x 218.70 um
     - sign-off goal, r14
   * - static IR drop per rail
     - 3%
     - 0.64% (4.5 mV, VSS), estimate
     - sign-off, r14
   * - DRC, LVS, routing
     - no marker beyond stock rules
     - 0, passed, 0 violations. DRC on three draws of 154 windows
     - sign-off, r14, and ``--only drc`` with seeds 21 and 22
   * - placed cells
     - about 50,000
     - 50,201, of which 5,763 are hold delay cells
     - sign-off, r14
   * - RTL coverage, all runs
     - 90% of lines and branches
     - 99.6% of lines, 99.0% of branches
     - sign-off, r14
   * - mutants caught, default draw
     - 85% of 30, 70% of 20 in control
     - 96.7% (29 of 30), 85.0% (17 of 20)
     - sign-off, r14
   * - mutants caught, draws of seeds 11 and 12
     - as above
     - 28 and 28 of 30, 19 and 20 of 20
     - ``--only mutants --seed``, runs h4-m11 and h4-m12

The RTL of release 1.0 is frozen at commit 2c15628 and stays unchanged in
``rtl/``. A later RTL change needs a reason from a report, a review finding
or a failing test (`Verification <verification.rst>`__, RTL freeze), and
comes as a patch, as release 1.1's did.

The limits' ``cells`` = 100,000 is the size check's ceiling, not the planned
size. The specification's size of about 50,000 placed cells is held by the
routed design's count (`Sizes and margins <sizing.rst>`__, Cell count).

We closed the following for release 1.0:

- The specification, the interface, the plan documents and the review table
  (``doc/``).
- The bit-exact reference model and its generated test cases (``model/``,
  ``tests/cases/``).
- The whole RTL at full size, with TAPS = 10, and its self-checking
  testbench of twelve runs, which checks the root gates' latency and the
  resets during a capture at the ports (``rtl/``, ``tb/``).
- Constraints for the modes ``func`` and ``shift`` and the flow's own SDC
  (``constraints/``), and the sign-off configuration (``signoff/``). Every
  timing exception and crossing was read again against its written reason
  (run r13's record).
- The flow from synthesis through floorplan, power grid, scan insertion,
  placement, clock trees with matched rx lane delays and hold repair,
  routing, an ECO stage that leaves hold at FF above 10 ps, fill and the GDS
  merge (``flow/``, ``scripts/``, ``Makefile``). Synthesis keeps the
  sign-off RTL reader's register names, so the sign-off's RTL check pairs
  every register.
- The hand-off views, read back in a small parent, the one-page
  `hand-off note <handoff-1.0.rst>`__ and the
  `integration notes <integration.rst>`__.
- The project's own checks. These are the floorplan and scan rules, clock
  insertion and skew, rx lanes, SLVT share, idle ratio, the scan shift
  simulation through every chain, the four-state simulation after reset, the
  views in a parent and the hand-off tables. Each was seen to fail on a bad
  input (`Project checks seen to fail <../runs/checks.rst>`__).

These stayed open for release 1.0:

- Mutants that no test can reach stay listed with their reasons in
  `Verification <verification.rst>`__ (Mutant survivors). They are the rx
  root gate held open, which shows only as idle power (on an earlier build
  it raised the idle ratio to 4.76%, under the 15% limit, so no check
  catches it), a pointer clear one cycle later while the FIFO is blocked, a
  redundant term, and five of seeds 11 and 12 that change nothing at the
  ports or only a time that the specification leaves open.
- 108 of the RTL check's 26,223 compare points (record sum bits) rest on
  random cycles rather than a proof (108 of 26,571 in release 1.1).
- The trunk of the core tree is the tree builder's own, not the scripted M6
  and M7 trunk of the plan, which the limits did not need
  (`Clock plan <clocking.rst>`__).
- Known weaknesses that affect a parent are listed in the integration
  notes (Known weaknesses).

Release 1.1
-----------

CHANGES holds the number of decisions that the last pass of a RUN changed
against the pass before it, so that firmware can judge whether more passes
would still help a sector (specification, Decision changes). It came the
way a block owner takes a functional change after hand-off. The RTL, model,
testbench and case changes are one patch, ``eco/eco1.patch``, which make
applies to a copy under ``build/eco1/src`` (`Functional ECOs
<../eco/README.rst>`__), so the sources of release 1.0 stay as released.

``make eco1`` synthesizes the patched copy with the same synthesis script
and changes release 1.0's final database to it. The cones of every changed
register and output come in and the cells they replace go. Only new cells
are placed, with every release 1.0 cell fixed, the changed nets are routed
again, and release 1.0's repair rounds, fill and GDS merge follow
(``flow/eco1.tcl``, `run r16 <../runs/r16-eco1-signoff-pass.rst>`__). Its
sign-off configuration is ``signoff/mrc_eco1.toml`` (``mrc-eco1``), with the
same locked limits, a frozen table against release 1.0's final database, and
the ECO's own goals.

.. image:: images/mrc_eco1_region.png
   :width: 400
   :alt: The region that ECO 1 changed, with the added cells in red over
         release 1.0's cells in grey

The picture is the region that ECO 1 changed in the r16 layout, about 112
by 137 um. The cells it added are red over release 1.0's in grey, with the
output unit and sequencer to the west and the register file's read mux to
the east.

The sign-off command's whole run of ``mrc-eco1`` on the ECO layout (run r16,
commit 449da9b) ended SIGNOFF PASS with 29 checks passed and recorded its
figures in ``runs/signoff.csv``. The release run r17 (``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of the release commit 7ebcee5)
rebuilt release 1.0 with the final DEF of r14 byte for byte and built ECO 1
on it. It ended SIGNOFF PASS on both configurations with the release bars
and nothing open, with the record checks comparing against r14 and r16.
Every own check of both layouts passed with the same figures, and the whole
target took 46 minutes (`run r17 <../runs/r17-release.rst>`__). The table's
figures are r16's, which r17 repeated.

.. list-table:: Release 1.1
   :header-rows: 1

   * - target
     - limit or goal
     - measured
     - source
   * - cells moved (release 1.0 cells)
     - 0
     - 0
     - sign-off goal and frozen table, r16
   * - cells added
     - 1,000
     - 545 (116 scan flops, their logic, and hold delay cells)
     - sign-off goal, r16
   * - cells removed, resized
     - listed under the frozen table's except
     - 163 (each listed), 0
     - sign-off frozen table, r16
   * - nets rerouted
     - 3,000
     - 1,162
     - sign-off goal, r16
   * - die area
     - 76,000 um2, unchanged
     - 75,948.8 um2, 347.27 x 218.70 um
     - sign-off goal, r16
   * - setup at SS, both modes
     - +10 ps (goal)
     - +18.2 ps (func), +789.4 ps (shift)
     - sign-off goals, r16
   * - hold at FF, both modes
     - +10 ps (goal)
     - +13.4 ps (func and shift)
     - sign-off goals, r16
   * - throughput (``bench_pass_cycles``)
     - 18,500 cycles
     - 18,094
     - testbench workload run, sign-off r16
   * - core_clk insertion at SS, skew at SS and FF
     - 350 ps, 80 ps
     - 329.1 ps, 35.3 and 22.3 ps (as release 1.0)
     - ``make check-final``, r16 layout
   * - rx lanes, data minus clock and spread, SS and FF
     - within 50 ps, 40 ps
     - within 27.2 and 11.3 ps, 13.7 and 7.1 ps (as release 1.0)
     - ``make check-final``, r16 layout
   * - idle standard-cell power over full load
     - 15%
     - 3.83% (0.506 against 13.21 mW at TT), estimate
     - ``make idle-ratio``, r16 layout
   * - power on the workload, TT
     - none
     - 137.3 mW, estimate
     - sign-off, r16
   * - static IR drop per rail
     - 3%
     - 0.64%, estimate
     - sign-off, r16
   * - SLVT share
     - 28% of cells
     - 1.3% (658 of 50,583)
     - ``make check-final``, r16 layout
   * - placed cells
     - about 50,000
     - 50,583, of which 5,818 are hold delay cells
     - sign-off, r16
   * - DRC, LVS, routing
     - no marker beyond stock rules
     - 0, passed, 0 violations (default draw of 154 windows)
     - sign-off, r16
   * - RTL coverage, all runs
     - 90% of lines and branches
     - 99.6% of lines, 99.0% of branches
     - sign-off, r16, and again on the final patch, run eco1-fn2
   * - mutants caught, default draw and seed 1 (which draws a mutant of
       the new logic)
     - 85% of 30, 70% of 20 in control
     - 29 of 30 and 17 of 20. Seed 1: 29 of 30 and 19 of 20
     - sign-off r16, and ``--only mutants --seed 1``, run v2-mut-s1
   * - equivalence and RTL check of the ECO netlist
     - pass
     - pass (``hrdata`` included, E2)
     - sign-off, r16

For a parent, release 1.1's abstract, pins and outline are byte for byte
release 1.0's. The timing models move only at the AHB port (up to 78 ps on
``hrdata`` at SS), and seven scan chains are longer. The
`integration notes <integration.rst>`__ (Release 1.1) give the register map,
the model comparison and the chain lengths, and release 1.1 has its own
`hand-off note <handoff.rst>`__.

We closed the following for release 1.1:

- CHANGES specified, with its review (`Design review
  <design_review.rst>`__, E1 to E8).
- The patch, its model self-tests, the testbench's checks of CHANGES after
  every RUN and at every reset, and the new cases. The mutant draws met the
  sign-off bars (`Verification <verification.rst>`__, Release 1.1).
- The ECO stage by make on release 1.0's database, its sign-off with the
  frozen table and goals, and the own checks on the ECO layout. These are
  clock insertion and skew, lanes, SLVT, idle ratio, scan shift through
  every chain of the ECO netlist, the four-state reset simulation and the
  floorplan rules.
- The views of the ECO layout (``make eco1-views``), read back and checked
  in a parent, the integration notes and the hand-off note.
- The release run r17, which ended SIGNOFF PASS on ``mrc`` and
  ``mrc-eco1``.

These stayed open for release 1.1:

- Bit 15 of CHANGES is never set by a test. It needs 87% of the decisions
  of the longest sector to flip, and no case flips more than about half.
- The mutants of the new logic that the draws took were caught, but only
  seed 1 drew one. Two seed-1 survivors in release 1.0 logic cannot differ
  at the ports (`Verification <verification.rst>`__).
- Everything that stays open for release 1.0 stays open for 1.1.

Release 1.2: the 1.1 GHz grade
------------------------------

The grade is release 1.1's block, CHANGES included, with ``core_clk`` at
0.909 ns for an SoC whose clock unit runs at 1.1 GHz. It drops into release
1.1's slot with the same function, die, pins, pin order and abstract, and
every other requirement holds as written.

``make 1g1`` builds release 1.1's sources (the ECO 1 patch applied to a
copy) through the same flow scripts in ``build/1g1``. The grade's settings
are in ``flow/grade_1g1.tcl``, its constraints in
``constraints/mrc_1g1_*.sdc``, and its own design description, with
``core_clk`` at 0.909 ns, comes from ``scripts/grade_design.py``. Its
sign-off configuration is ``signoff/mrc_1g1.toml`` (``mrc-1g1``), with the
locked limits of the grade, a frozen table that keeps release 1.1's ports,
pins, pin order and outline, and goals of +10 ps for setup at SS and hold at
FF. Releases 1.0 and 1.1 build as before, and release 1.0's final DEF is
still r14's byte for byte.

.. image:: images/mrc_1g1_routed.png
   :width: 400
   :alt: Routed layout of the 1.1 GHz grade, coloured by unit as above

The picture is the grade's routed layout of run r20, coloured as release
1.0's.

We started from release 1.1's layout timed at 0.909 ns with the grade's
bounds. It had a WNS of -73.6 ps and 809 failing endpoints at SS, nearly
all in the adaptation loop, the equalizer sums and the add-compare-select
(run r18). The grade closed without a new register stage. It took these
steps instead:

- Synthesis at 909 ps.
- Repair that aims past the limit on extracted wires.
- Hold repair that keeps setup slack in hand.
- 972 SLVT cells (1.8%, budget 10%).

Its first sign-off (r19) failed on taps that the repair rounds had freed, on
hold at the SRAM inputs and on the locked bench. The next layout (r20) kept
the fixed cells fixed and gave the SRAM inputs more hold margin, and every
check passed but the bench items.

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - target
     - limit or goal
     - release 1.1 (r16, r17)
     - grade (r20)
   * - setup at SS, func
     - +10 ps (goal)
     - +18.2 ps, ``u_adapt.accumulator`` to ``copy0``
     - +17.4 ps, ``u_adapt.copy0`` to ``u_equalizer.record_sum0``
   * - setup at SS, shift, and TNS
     - +10 ps (goal), 0
     - +789.4 ps, 0
     - +671.4 ps, 0
   * - hold at FF, func and shift
     - +10 ps (goal)
     - +13.4 ps
     - +14.1 ps
   * - SLVT cells and share
     - 28% (grade's budget 10%)
     - 658, 1.3%
     - 972, 1.8%
   * - placed cells, hold delay cells
     - about 50,000
     - 50,583, 5,818
     - 54,362, 6,334
   * - cell area
     - none
     - 7,385.4 um2
     - 7,745.7 um2
   * - power on the workload at TT
     - none
     - 137.3 mW, estimate
     - 145.0 mW, estimate
   * - idle standard-cell power over full load
     - 15%
     - 3.83%, estimate
     - 3.61% (0.528 against 14.65 mW), estimate
   * - core_clk insertion at SS, skew at SS and FF
     - 350 ps, 80 ps
     - 329.1 ps, 35.3 and 22.3 ps
     - 328.2 ps, 67.3 and 42.8 ps
   * - rx lanes, data minus clock at SS and FF, and spread
     - within 50 ps, 40 ps
     - 27.2 and 11.3 ps, 13.7 and 7.1 ps
     - 32.9 and 10.2 ps, 5.6 and 3.0 ps
   * - static IR drop per rail
     - 3%
     - 0.64%, estimate
     - 0.59%, estimate
   * - die, and ports, pins, pin order, abstract
     - 76,000 um2, release 1.1's
     - 75,948.8 um2
     - 75,948.8 um2, frozen table passed, LEF byte for byte
   * - DRC, LVS, routing
     - no marker beyond stock rules
     - 0, passed, 0 violations
     - 0, passed, 0 violations (default draw of 154 windows and three more
       seeded draws, r21)
   * - throughput (``bench_pass_cycles``)
     - 18,500 cycles
     - 18,094
     - 18,094 (16.4 us at 0.909 ns)
   * - testbench, coverage, mutants, gate-level runs
     - all pass
     - pass (again with the corrected bench, r22)
     - pass with the corrected bench (r22). 17 of 17, 99.6% and 99.0%, 29
       of 30 and 17 of 20, 24 of 24

The release 1.1 column is from r16 and r17. The grade's is from the
sign-off run r20 and the own checks on its layout (`run r20
<../runs/r20-grade-signoff-open.rst>`__), which the release run r21 repeated
on a clean clone of 67de55b with the same final DEF and the same figures
(`run r21 <../runs/r21-release.rst>`__). Its last row is from run r22 on the
same layout (`run r22 <../runs/r22-bench-root-gate.rst>`__), after the
testbench's root-gate checks were corrected.

For a parent, the `integration notes <integration.rst>`__ (Release 1.2)
give what differs from release 1.1. These are the period and its bounds, a
parent's share of the reset bound (under 650 ps for ``core_rst_n``), the
SDC's reference arrivals, the timing models and the new scan chains. The
grade has its own `hand-off note <handoff-1g1.rst>`__.

While the locked bench was stale, from 567ebc0 to e3c7e3b, CI left the lock
check and the early sign-off run out and had 10 steps. Run r24 says why, and
why earlier clean-clone runs, made in a folder with no lock beside it, could
not show the lock's failure.

We closed the following for release 1.2:

- The locked limits of the grade, the specification's section on it with
  its budgets at 0.909 ns, and the review rows G1 to G4 (`Design review
  <design_review.rst>`__).
- Run r18, release 1.1's layout timed at 0.909 ns, with its failing
  endpoints by unit and by slack band and the closure plan by class.
- The grade's constraints (every crossing and both reset pins at one core
  period), its design description at 0.909 ns, its build by make, and its
  layout. Every timing, electrical, physical and power check of the sign-off
  command passed (r20).
- The own checks on the grade's layout. These are clock insertion and skew,
  lanes, SLVT within the grade's budget, idle ratio at the grade's period
  (its log names the period), scan shift through every chain, the
  four-state reset simulation and the floorplan rules.
- ``make 1g1-views``, whose views were read back and checked in a parent,
  with the LEF equal to release 1.1's.
- CI runs the lock, design and bench checks of ``mrc-1g1`` with the bench
  at 0.909 ns.
- The release run r25 on a clean clone of a0c2441, with SIGNOFF PASS for
  all three configurations with the release bars, every own check passed,
  and the final DEFs of r14, r17 and r20 byte for byte.
- The lock. The testbench's two root-gate checks in test=rx_reset were
  wrong at 0.909 ns (r19 to r21), and commit c3a8768 corrects them (design
  review, B1, and run r22). The lock now holds the corrected bench. The lock
  check passes for ``mrc``, ``mrc-eco1`` and ``mrc-1g1``, the project's own
  ``lock-renewal`` row is gone from ``signoff/pending``, and CI runs the
  lock check and the early sign-off run again (d6d205a).
- The testbench's root-gate checks hold at any core period and ``hclk``
  phase. Test=rx_reset passes on release 1.1's and release 1.0's RTL at nine
  periods from 0.80 to 1.00 ns, each at four core_clk offsets, and on the
  grade's and both releases' netlists, and each check fails on bad inputs at
  1.0 and 0.909 ns (r22).

These stayed open for release 1.2, which r25 signed off:

- The corrected checks hold ``hclk`` low for longer, by less than one
  period, before each timed CMD write, so those writes see one slower
  ``hclk`` cycle. They were written after reading the RTL's synchronizers
  and gate controller, and were run in the sign-off's simulator alone, with
  no delays on the netlists (r22).
- The grade's ``core_clk`` skew at SS is 67.3 ps against the 80 ps limit
  (release 1.1: 35.3 ps), since its tree spends skew on setup, and its port
  budgets count from a register arrival about 30 ps earlier than release
  1.1's.
- Setup repair at placement and after the tree does nothing in the grade,
  since an SRAM read path that only the tree mends stops it, and the flow's
  estimate at global route reads -32 ps. Detailed routing was started there
  all the same, since the first repair round on extracted wires closes it
  and the whole flow takes about 3 minutes (r19).
- DRC ran on four draws of 154 of the 770 windows (default and seeds 2 to
  4), not on the whole die.
- 54,362 placed cells against the planned 50,000 (release 1.1: 50,583), of
  which 6,334 are hold delay cells.
- Everything that stays open for releases 1.0 and 1.1 stays open for the
  grade.

Release 1.3: revision B of the grade
------------------------------------

Revision B is the grade laid out anew in release 1.1's slot, with the same
RTL, constraints, 0.909 ns period, die, pins, pin order and abstract
(``make 1g1b``, ``flow/grade_1g1b.tcl`` on top of the grade's settings,
``signoff/mrc_1g1b.toml``). It recovers the grade's hold padding at its
causes and carries 49 spare groups for a later fix in metal alone. Every
change to a common script is switched by a setting whose default keeps
releases 1.0, 1.1 and 1.2 byte for byte (their final DEFs were rebuilt
equal), and every new bound lives in revision B's settings.

.. image:: images/mrc_1g1b_routed.png
   :width: 400
   :alt: Routed layout of revision B, coloured by unit, with the spare
         groups as black squares

The picture is revision B's routed layout of run r29, coloured as release
1.0's, with each spare group drawn as a black square.

- Causes (run r26). The grade's 6,334 delay cells sat mostly at scan inputs
  (3,980) and came mostly from the ECO rounds (3,494), which repaired to
  16 ps at flops and 25 ps at the SRAM clock pins.
- Parasitics (runs r27 and r28). The router's extractor and OpenROAD's,
  which the sign-off runs, give different parasitics from the same layout
  and rules. Revision B times its ECO rounds, final reports and hand-off SPEF
  on OpenROAD's extraction (``extract_as_signoff``), and the flow's SPEF then
  equals the sign-off's net for net.
- Margins. We hold 11.5 ps at flops and scan inputs and 13.5 ps at SRAM
  inputs, set from the 10 ps goal, the 1.4 ps left at port paths in shift
  and the measured routing loss. The last ECO round fails below 10 ps.
- Scan. The chains are stitched again after the tree, by clock leaf and
  place, which halved the cells that the tree stage adds (2,031 to 1,100).
  The census of the final layout finds 308 cells at scan inputs, against
  3,980 in the grade (r29).
- Spares. There are 49 groups of 11 cells (539 cells, 52.2 um2) on a 30 um
  grid. Their inputs are tied and their outputs open, they sit on no chain,
  and every row lies within 18.1 um of a group.

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1

   * - target
     - limit or goal
     - grade (r20)
     - revision B (r29)
   * - setup at SS, func and shift
     - +10 ps (goals)
     - +17.4 and +671.4 ps
     - +15.1 and +665.0 ps
   * - hold at FF, func and shift
     - +10 ps (goals)
     - +14.1 ps
     - +11.6 ps
   * - hold delay cells (``check-final``)
     - at most 3,200
     - 6,334
     - 1,861
   * - spare cells
     - about 1%, every row within 30 um
     - none
     - 539 (1.1%), 18.1 um
   * - placed cells, and without spares
     - about 50,000
     - 54,362
     - 50,169 and 49,630
   * - cell area, spares included
     - 7,700 um2 (goal)
     - 7,745.7 um2
     - 7,503.1 um2
   * - SLVT cells and share
     - 10% (grade's budget)
     - 972, 1.8%
     - 842, 1.7%
   * - core_clk insertion at SS, skew at SS and FF
     - 350 ps, 80 ps
     - 328.2 ps, 67.3 and 42.8 ps
     - 322.3 ps, 43.1 and 29.2 ps
   * - rx lanes, worst offset at SS and FF, and spread
     - 50 ps, 40 ps
     - 32.9 and 10.2 ps, 5.6 and 3.0 ps
     - 23.6 and 8.3 ps, 3.8 and 2.2 ps
   * - power on the workload at TT
     - none
     - 145.0 mW, estimate
     - 144.9 mW, estimate
   * - idle standard-cell power over full load
     - 15%
     - 3.61%, estimate
     - 3.61% (0.521 against 14.43 mW), estimate
   * - static IR drop per rail
     - 3%
     - 0.59%, estimate
     - 0.57%, estimate
   * - die, and ports, pins, pin order, abstract
     - 76,000 um2, release 1.1's
     - 75,948.8 um2, passed
     - 75,948.8 um2, frozen table passed, LEF byte for byte

The revision B column is from ``make signoff-1g1b SIGNOFF_FLAGS=--record``
on the layout of run r29 (`run r29 <../runs/r29-revision-b.rst>`__), and
the release run r30 (`run r30 <../runs/r30-release.rst>`__) gave the same
layout and figures. The `integration notes <integration.rst>`__ (Release
1.3) give what differs from release 1.2 for a parent. These are the new scan
chains, the spare cells, the timing models and a parent's share of the
``core_rst_n`` bound, now under 640 ps. Revision B has its own
`hand-off note <handoff-1g1b.rst>`__.

We closed the following for release 1.3:

- The release run r30 on a clean clone of 8a90d70, with SIGNOFF PASS for all
  four configurations with the release bars, the record of ``mrc-1g1b``
  compared for the first time, every own check passed, and the final DEFs
  of r14, r17, r20 and r29 byte for byte.
- The census of the grade's delay cells (r26), the cause of the parasitic
  gap and its removal behind a setting (r27, r28), the margins by class, the
  re-stitch after the tree and the spare cells, with the specification's
  section on revision B and the review rows H1 to H4.
- Revision B's layout (r29), with SIGNOFF PASS for ``mrc-1g1b`` in the run
  that wrote its record rows. Every own check passed, including the
  hold-cell bound, the spare rules and the scan shift simulation through
  every re-stitched chain. An earlier layout of the same settings (b6)
  failed that simulation on 6 chains, whose ends the re-stitch had hung
  behind a single repair inverter, and the stitch was corrected.
- ``make 1g1b-views``, whose views were read back and checked in a parent,
  with the LEF equal to release 1.1's.
- Releases 1.0, 1.1 and 1.2 rebuilt with the new scripts to r14's, r17's
  and r20's final DEFs byte for byte.
- CI runs the lock, design and bench checks of ``mrc-1g1b`` as well.

These stay open for release 1.3, which r30 signed off:

- No delay cell is removed after routing and no setup cone is downsized for
  area, since the bound and the goal were met without it. Whether each
  padded path got the cell with the least area for its need was not
  checked.
- Setup at SS in func is +15.1 ps against the grade's +17.4 ps, and hold at
  FF +11.6 ps against +14.1 ps. Revision B keeps less margin over the goals,
  as its hold margins were set from measured gaps.
- The equivalence check compares no ``scan_out``, and the scan shift
  simulation is the only check of the chains' polarity.

Release 1.4: metal fix B1
-------------------------

Release 1.4 changes revision B's final layout in metal alone
(``make eco2``). A read of CMD (0x004) with ``hsize`` 2 answers OKAY with 0
and no wait state, so the SoC's debug port, which dumps every mapped
register and stops at the first ERROR, reaches STATUS and the registers
after it. ID reads 0x4D524302, and its low byte is the register file's fix
level. The RTL change is two lines of the register file in
``eco/eco2.patch``, and the fix is written from the next-state equations of
both response flops and ``hrdata[1:0]``.

.. image:: images/mrc_eco2_region.png
   :width: 250
   :alt: The region of metal fix B1 with the used spare cells in red and the
         new wiring on M3 (purple) and M4 (orange)

The picture is the region of the revision B layout that the fix changed,
drawn by ``make eco2-picture`` from the final DEF of run r31. The cells of
revision B are grey, the spare cells used by the fix are red, and the other
spare groups are outlined. The wiring added by the fix is coloured by layer,
M2 green, M3 purple and M4 orange, and is drawn wider than it is so that it
shows.

We closed:

- The netlist edit with 12 spare cells from groups g27, g42 and g32, on five
  reused nets found by their function, and the cut-back of every moved pin's
  wiring on M1 to M4 (run r31).
- The scratch route of the changed nets with every other net held, branches
  to block pins on the nets' own segments, and the splice into the final
  DEF, with 24 rerouted nets and new wiring on M1 to M4 and V1 to V3 only.
- SIGNOFF PASS for ``mrc-eco2`` in r31 with its frozen table unchanged on
  the base layers, ports, pins, pin order, outline, clock tree and M5 to M7
  with V4 to V6, and every own check passed, the floorplan rule with the
  12 used spares included.
- The abstract equal to release 1.1's byte for byte, and timing models that
  change only at the AHB inputs and ``hrdata`` (the integration notes list
  the arcs).
- Bench checks of CMD reads around writes, refusals, BUSY and each reset,
  each seen to fail on release 1.3's RTL, and CI running the fix's design
  and bench checks.

Release 1.4 was released by run r32 on commit 471b542.

These stay open for release 1.4:

- The nets to reuse are found by random simulation of the netlist, and only
  the sign-off's equivalence proves the edit.
- The router's scratch check cannot judge a branch's landing on its own
  net, so the sign-off's routing and DRC checks are the only judges of the
  spliced wiring.

Release 2.0: derivative T
-------------------------

Release 2.0 is release 1.4's function laid out anew for a second SoC's slot,
1.6 times as high as it is wide, with receive to the south, the decoder to
the north and AHB to the west (``make tall``, configuration ``mrc-tall``).
It runs ``core_clk`` at 1.0 ns with release 1.0's constraints and uses
revision B's methods from its first run. The floorplan document, the
specification and the integration notes each have a section on it, and its
hand-off note is `Hand-off note, release 2.0 <handoff-2.0.rst>`__.

.. image:: images/mrc_tall_routed.png
   :width: 220
   :alt: Routed layout of derivative T, coloured by unit, with the spare
         groups as black squares

The picture is the routed layout of run r35. The macro columns stand along
the west and east edges. The capture (orange) stands by the receive pins at
the south end of the band, and the decision store, output and control
(teal) by the decoder pins at the north end. Each bank's logic and its
reader (blue) stand in their channel at mid-height. Between them the placer
put the equalizer (green) and adaptation (yellow) south of mid-height and
the aligner (purple) north of it, beside the Viterbi detector (red), with no
region holding those units.

The floorplan was judged by nine trial trees before any routing (run r33),
and five layouts were routed (run r34). They decided these points:

- Each bank's logic and its record reader stand in short boxes of its
  channel at mid-height, by the root and the rows that cross the die there.
  Spread along the channels, clock-gated groups of 128 flops spanned up to
  160 um and made the latest sinks, and read mux gates at the channel ends
  put macro pins 217 um from their mux.
- The scan flops keep their regions, which the shared flop swap had
  dropped in every earlier release.
- The fast AO22x2 and the ICGx4 stand at the core root, 77 um of wire from
  the ``core_clk`` pin.
- Receive and decoder pins stand in a fixed order from the die's centre
  line, 0.168 um deep, so that a parent's via stack from above finds a
  track on them.
- The parent check derates the timing model as any cell, since the model's
  delay arcs are nominal. With that the model reads at most 1.3 ps more
  slack than the block at any port but the reset pins.
- No synchronizer's first stage hands on to a lockup latch in the chains
  stitched after the tree.

Run r35 passed every check of the sign-off command but the record check,
whose rows did not exist yet. Run r36 built the same layout again and wrote
them. Release 2.0 was released by run r37 on commit d25f205, with all six
configurations SIGNOFF PASS and their final DEFs rebuilt byte for byte.

These stay open for release 2.0:

- The chains are stitched again inside the clock tree stage and fill is
  placed in the final stage, not in stages of their own.
- The farthest read data pin is 206.5 um of wire from its mux (181.6 um in
  a straight line), over the plan's 180 um.
- The aligner's place north of the equalizer is the placer's, not a
  region's.
