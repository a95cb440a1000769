r29: revision B of the grade, layouts and sign-off
==================================================

Revision B (``make 1g1b``, ``flow/grade_1g1b.tcl``) lays the grade out anew
in release 1.1's slot with the chains stitched again after the tree, timing
on OpenROAD's extraction (run r28), hold margins by endpoint class, a hold
goal for the last ECO round and 49 spare groups. Seven layouts decided the
settings. Each was built at 8 threads from the grade's synthesis. The last
two were judged by ``make signoff-1g1b``, the whole sign-off of
``mrc-1g1b`` beside the project's own checks: b6 failed the scan shift
simulation, and b7 (commit 2c68dde, final DEF sha256 36fb0ab0) is revision
B's layout.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - what it tried
     - hold cells
     - sign-off hold at FF, func / shift (ps)
     - sign-off setup at SS, func (ps)
     - what it decided
   * - b1
     - first re-stitch, flops ordered by clock arrival across leaves; no
       spares
     - 1,667
     - +10.2 (``--only slack``)
     - +15.0
     - ordering across leaves cost 109 ps of setup after the tree, through
       long scan branches on functional QN nets, which later repair won
       back; leaves now go in place order, flops by arrival within a leaf
   * - b2
     - b1's stitch with the spare groups
     - not recorded
     - not judged
     - not judged
     - the stitch re-hung a chain-end buffer that also fed functional
       loads, and the sign-off's equivalence failed 332 registers; the
       buffer is now kept where it serves other loads
   * - b3, b4
     - current stitch, spares, ECO margin 11 ps, SRAM clock pins at
       16.5 ps, router's extraction; b4 is b3 built again (4a1734b0)
     - 1,848
     - +10.0 / +9.0
     - +20.5
     - equivalence and structure passed with the spares; the shift miss
       (``u_regs.target_taps[12]``, an input port path) and the parasitic
       gap (r28) led to the extraction fix
   * - b5
     - ``extract_as_signoff``, margin 11.5 ps, SRAM clock pins at 2.0 ps
     - 1,805
     - +4.2 / +4.2 (SRAM input), flops +11.6
     - not read
     - the flow's flop hold equals the sign-off's. The SRAM setting
       replaces the clock's 10 ps, so 2.0 ps there lowered the SRAM margin
       to 3.5 ps
   * - b6
     - SRAM clock pins at 12.0 ps (10 + 2.0)
     - 1,865
     - +11.6 / +11.6
     - +11.7
     - every item of the sign-off passed but the record, which had no row
       yet. The scan shift simulation failed on chains 0, 1, 3, 13, 14 and
       15 (every bit inverted): the re-stitch hung the new chain ends
       behind a single inverter that the repair had put on the way to
       ``scan_out``. Equivalence compares no ``scan_out``, so only the
       simulation saw it
   * - b7
     - the chain end is hung only where an even count of inverters stays
       on the port's side, and the cells beyond are removed
     - 1,861
     - +11.6 / +11.6
     - +15.1
     - SIGNOFF PASS, every own check passed: the layout of revision B

b1 and b2 were built with earlier versions of the stitch. Their figures come
from notes kept then, and their logs were not kept.

ECO rounds of b7, worst hold at FF by class on OpenROAD's extraction (SRAM
inputs with 12.0 ps of uncertainty at their clock pins)::

    eco: worst hold before by class: flop data input 8.2 ps, SRAM input 1.2 ps, scan input 5.2 ps
    eco: worst hold after by class: flop data input 11.5 ps, SRAM input 11.7 ps, scan input 11.6 ps
    eco: worst hold after by class: flop data input 11.6 ps, SRAM input 11.7 ps, scan input 11.6 ps
    eco: setup 15.0 ps, hold 11.6 ps, 0 slew and capacitance violations after

On b7 the first round lost nothing between its global and detailed routes
against a margin of 11.5 ps. On b6 it lost 0.8 ps at flop data inputs and
0.7 ps at SRAM inputs, and the second round mended both with 2 cells on
4 nets. On b4 the SRAM inputs lost 1.8 ps, which sets their 2.0 ps.

Hold delay cells by stage
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - grade (r20)
     - revision B (b7)
   * - after the tree
     - 2,031
     - 1,100
   * - after routing
     - 2,840
     - 1,632
   * - after the first ECO round
     - 6,300
     - 1,859
   * - final
     - 6,334 (5,112 HB1, 797 HB2, 287 HB3, 126 HB4, 12 of them SLVT)
     - 1,861 (1,320 HB1, 243 HB2, 175 HB3, 121 HB4, 2 of them SLVT)

The re-stitch after the tree (``scan: chains stitched again after the tree,
12 lockup latches, 446 stitches into a later-clocked flop``) removed about
930 cells at the tree. The ECO rounds, on parasitics that now agree with
the sign-off's and with margins of 11.5 and 13.5 ps in place of 16 and
25 ps, added 229 cells in place of 3,494. The census below splits the
cells left by class.

Census of b7
~~~~~~~~~~~~

``flow/hold_census.tcl`` as in run r26, on b7's final database with the
sign-off's FF parasitics of r29, classed the 1,861 cells. Scan inputs take
the shift session's causes, the other classes the func session's (cells
and endpoints; SRAM figures are estimates):

.. list-table::
   :header-rows: 1

   * - class
     - grade (r26)
     - revision B (b7)
     - causes in b7
   * - scan input
     - 3,980
     - 308
     - stitch order 267 / 255, margin 37 / 37, short path 4 / 3
   * - SRAM input
     - 1,367
     - 871
     - SRAM hold time 458 / 356, skew 326 / 282, margin 87 / 87
   * - flop data input
     - 794
     - 643
     - margin 450 / 450, skew 143 / 143, untimed in func 50 / 49
   * - other
     - 193
     - 39
     - short path 17 / 11, skew 16 / 16, margin 4 / 4, untimed in func 2
   * - all
     - 6,334
     - 1,861
     -

The re-stitch took the scan inputs from 3,980 cells to 308. The SRAM
inputs keep the most, half of them for the SRAMs' 50 ps hold time, which
no margin changes. The "margin" cause counts endpoints whose slack without
their padding is above 10 ps, padded to the class's margin of 11.5 or
13.5 ps. The commands were r26's, with ``FLOW_SETTINGS=flow/grade_1g1b.tcl``,
``FLOW_BUILD=build/1g1b`` and ``HOLD_CENSUS_SPEF`` at
``build/signoff/mrc-1g1b/parasitics/FF.spef``.

Sign-off of b7
--------------

``make signoff-1g1b SIGNOFF_FLAGS=--record`` at commit 2c68dde ended
SIGNOFF PASS with 29 checks passed (the lock, bench, coverage, mutants,
gate-level runs, equivalence, structure, frozen table and goals included)
and wrote the configuration's 14 rows of ``runs/signoff.csv``, so its record
check was not compared. The run of b6 before it had failed that check
alone, for want of the rows. The own checks beside it passed: check-final,
the scan shift simulation through all 16 chains, the reset simulation, the
idle ratio and the floorplan rules on the floorplan, placed and final
databases. Excerpts are in ``runs/signoff-r29/``::

    slack    pass  setup/func/SS                    0.015093 ns (at least 0), u_equalizer.window[2][74]$_DFF_P_/QN to u_equalizer.record_sum1[17]$_DFF_P_/D
    slack    pass  hold/func/FF                     0.011591 ns (at least 0), u_output.g_entry[30].sample_value[15]$_DFF_P_/QN to u_output.g_entry[31].sample_value[1]$_DFF_P_/SI
    final hold_cells at ss: pass: 1861 hold delay cells of 50169 placed cells, limit 3200
    mrc_scan_tb: chain 13  486 flops  0 lockups  direct  latency 486  520 bits checked  pass
    SIGNOFF PASS mrc-1g1b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - limit or goal
     - grade (r20)
     - revision B (b7)
   * - setup at SS, func; shift
     - +10 ps (goals)
     - +17.4; +671.4 ps
     - +15.1; +665.0 ps
   * - hold at FF, func and shift
     - +10 ps (goals)
     - +14.1 ps
     - +11.6 ps
   * - hold delay cells (``check-final``)
     - 3,200 (revision B)
     - 6,334
     - 1,861
   * - placed cells; without spares
     - about 50,000
     - 54,362
     - 50,169; 49,630
   * - cell area, spares included
     - 7,700 um2 (goal)
     - 7,745.7 um2
     - 7,503.1 um2 (spares 52.2 um2)
   * - SLVT cells
     - 10% (grade's budget)
     - 972, 1.8%
     - 842, 1.7%
   * - core_clk insertion at SS; skew at SS and FF
     - 350 ps; 80 ps
     - 328.2 ps; 67.3 and 42.8 ps
     - 322.3 ps; 43.1 and 29.2 ps
   * - rx lanes, worst offset at SS and FF; spread
     - 50 ps; 40 ps
     - 32.9 and 10.2 ps; 5.6 and 3.0 ps
     - 23.6 and 8.3 ps; 3.8 and 2.2 ps
   * - power on the workload at TT
     - none
     - 145.0 mW, estimate
     - 144.9 mW, estimate
   * - standard cells on the workload and idle at TT; idle ratio
     - 15%
     - 14.65 and 0.528 mW; 3.61%, estimate
     - 14.43 and 0.521 mW; 3.61%, estimate
   * - static IR drop
     - 3%
     - 0.59%, estimate
     - 0.57%, estimate
   * - LEF abstract
     - release 1.1's byte for byte
     - equal
     - equal

Figures through the SRAM macros, the power and the IR drop rest on the
macros' typical-only views and are estimates.

Not done
--------

- No delay cell was removed after routing and no setup cone was downsized
  for area: the flow has no such step, and the hold-cell bound and the area
  goal were met without it.
- The repair picks its delay cells itself. Whether each padded path got the
  cell or pair with the least area for its need was not checked.
