r26: census of the grade's hold delay cells (layout of r20)
==========================================================

The grade's layout (run r20, final DEF sha256 3d48b97b) carries 6,334 hold
delay cells (HB1 to HB4, 12 of them SLVT). Revision B is to recover most of
them at their causes, so we first counted them by endpoint and by cause on
the database itself. No layout was built. The final database of r20 was
timed at FF on the sign-off's FF parasitics of that layout, read into the
flow's timer, once in each sign-off mode: func
(``constraints/mrc_1g1_func.sdc``) and shift
(``constraints/mrc_1g1_shift.sdc``). The worst hold slack over the padded
endpoints is +14.3 ps, in line with the sign-off's +14.1 ps of r20.

Method
------

- Stage. ``scripts/hold_census_stages.py`` reads the stage DEFs and gives
  each cell of the final DEF the stage that opens its last unbroken run as
  a delay cell: cts 2,002, route 838, eco 3,460, eco_fix 34. Of the 2,031
  cells in the tree's DEF, 29 were removed later.
- Endpoint. ``flow/hold_census.tcl`` follows each cell forward through delay
  cells, buffers and inverters to a flop's SI (scan input) or D (flop data
  input), an SRAM input or an output port. A cell that reaches other logic
  is classed other and takes the worst hold path through its own output. A
  cell with several endpoints takes its worst one. No cell reaches an output
  port.
- Figures. For each endpoint, the worst hold path gives the slack, the
  padding (the sum of the delay cells' own delays on that path, wires
  excluded), the unpadded slack (slack less padding), the launch and
  capture clock arrivals, the library hold time and the clock uncertainty.
  The arrivals are the early launch and the late capture of a shared tree,
  and the timer credits up to 34 ps of reconvergence pessimism on these
  paths (6 to 29 ps on nine in ten), so the skew is taken as capture less
  launch plus that credit. An
  input port launches at its input delay.
- Mode. Scan inputs take the shift figures. The other classes take the
  func figures, except 347 cells whose paths func does not time (205 at D
  inputs of ``u_sequencer`` and the synchronizers, 142 into ``u_adapt``),
  which take the shift figures. The script prints each mode's own summary.

The cause of a padded endpoint is read from its unpadded slack. The target
is the repair target of the last stage that padded it: 10 ps at cts and
route, 16 ps at eco and eco_fix, and at the SRAM clock pins 8 ps more at
route and 15 ps more in the ECO rounds. The padding needed is the target
less the unpadded slack, and the cause is the first that holds of:

#. margin (margin and parasitic-gap allowance): unpadded slack of 10 ps or
   more;
#. skew, called stitch order at scan inputs: capture later than launch,
   and unpadded slack plus skew of 10 ps or more;
#. SRAM hold time, at SRAM inputs;
#. short path, otherwise.

A cell takes the cause of its endpoint.

Results
-------

Cells and endpoints by class and cause (cells / endpoints). SRAM figures are
estimates, since the SRAMs have typical views only (50 ps hold time in
every corner).

.. list-table::
   :header-rows: 1

   * - class
     - margin
     - skew (stitch order)
     - SRAM hold time
     - short path
     - cells
     - endpoints
   * - scan input
     - 2,052 / 2,052
     - 1,915 / 1,641
     - 
     - 13 / 11
     - 3,980
     - 3,704
   * - SRAM input
     - 228 / 226
     - 483 / 407
     - 656 / 424
     - 
     - 1,367
     - 1,057
   * - flop data input
     - 404 / 386
     - 382 / 256
     - 
     - 8 / 8
     - 794
     - 650
   * - other
     - 103 / 103
     - 61 / 56
     - 
     - 29 / 24
     - 193
     - 183
   * - all
     - 2,787 / 2,767
     - 2,841 / 2,360
     - 656 / 424
     - 50 / 43
     - 6,334
     - 5,594

Cells by class and stage inserted:

.. list-table::
   :header-rows: 1

   * - class
     - cts
     - route
     - eco
     - eco_fix
   * - scan input
     - 1,298
     - 158
     - 2,519
     - 5
   * - SRAM input
     - 411
     - 423
     - 516
     - 17
   * - flop data input
     - 265
     - 169
     - 348
     - 12
   * - other
     - 28
     - 88
     - 77
     - 0
   * - all
     - 2,002
     - 838
     - 3,460
     - 34

Medians by class and cause, per endpoint (ps):

.. list-table::
   :header-rows: 1

   * - class, cause
     - slack
     - padding
     - unpadded
     - skew
     - needed
   * - scan input, margin
     - 25.7
     - 12.9
     - 12.7
     - 0.5
     - 3.2
   * - scan input, stitch order
     - 21.0
     - 13.4
     - 5.9
     - 9.0
     - 5.7
   * - SRAM input, SRAM hold time
     - 39.3
     - 62.8
     - -20.5
     - 14.8
     - 48.1
   * - SRAM input, skew
     - 42.8
     - 47.0
     - 0.6
     - 26.9
     - 26.1
   * - SRAM input, margin
     - 42.5
     - 28.3
     - 15.8
     - 24.8
     - 14.6
   * - flop data input, margin
     - 55.4
     - 11.3
     - 42.1
     - 5.4
     - -29.3
   * - flop data input, skew
     - 21.9
     - 20.6
     - 4.0
     - 16.9
     - 10.9

Scan inputs in shift: capture is later than launch at 3,578 of the 3,704
scan endpoints, with a median skew of 4.2 ps (quartiles 0.4 and 9.1 ps).
135 endpoints are at 0 ps or below, 1,878 between 0 and 5 ps, 911 between
5 and 10 ps and 780 at 10 ps or more. Before the credit for reconvergence,
capture less launch is positive at every scan endpoint, with a median of
28.4 ps. Both modes share the tree below the clock muxes, so the func
figures of the scan inputs give the same slack and cause at all but 69
cells (13 of them untimed in func).

Two findings change the picture that the counts alone give:

- 481 cells (387 at flop D inputs, 94 other) serve shift mode alone. Func
  either cuts their paths as crossings (295 cells) or meets its target
  without them (186 cells, 182 of them in the flop data margin row, with a
  median func unpadded slack of 47 ps). In shift the scan flops take SI,
  so the hold checks at their D pins guard no captured data there. The
  launch and capture flops of these paths sit in different domains'
  branches of the tree, with a median shift skew of 28 ps.
- The margin row is mostly the ECO's 16 ps target. Scan inputs in that row
  need a median of 3.2 ps of padding on the sign-off's parasitics, and the
  flow's own extraction gives 2,125 such scan cells against 2,052 on the
  sign-off's.

Route then ECO
--------------

232 endpoints were first padded at route and again in the ECO rounds (218
SRAM inputs, 10 scan inputs, 3 flop D inputs, 1 other), with 518 cells on
them, 252 of those from the ECO. To see where the route stage's target was
missed, route.odb was timed at FF with the flow's SDC and the route stage's
18 ps at the SRAM clock pins, on a fresh incremental global route and then
on extracted wires. Of the 1,343 endpoints padded at route, 7 fall below
the 10 ps target once extracted (6 SRAM write inputs ``wd_in[108]`` and
``wd_in[110]``, and ``u_capture.u_fifo.storage[50]`` SI), with up to 15.6 ps
lost. The loss from the estimates to the extracted wires at the SRAM inputs
has a median of 2.4 ps, 9.5 ps at the 90th percentile and 29.9 ps at most
(931 endpoints), and elsewhere a median of -2.2 ps. So the loss accounts for
few of the 252 cells, and the ECO's higher targets for the rest.

This could not be measured as it happened. The route stage's own estimates
are gone, and the fresh global route on the routed database stands in for
them. The ECO log gives only its worst slack before repair (-7.4 ps at
``wd_in[59]``, with 25 ps of uncertainty), no figure per endpoint. The
ECO's own loss between its global and detailed routes (7.5 ps at the SRAM
inputs in r20) was not measured again here.

Commands
--------

The layout tool is the one that ``tools/`` names (``LAYOUT_TOOL``)::

    python3 scripts/hold_census_stages.py /var/cache/mrc-build/1g1 stages.tsv

    export FLOW_CORNER=ff FLOW_BUILD=/var/cache/mrc-build/1g1 \
      FLOW_SETTINGS=flow/grade_1g1.tcl FLOW_REFERENCE=/var/cache/mrc-build/eco1 \
      PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 DESIGN_TOP=mrc FLOW_THREADS=4 \
      LAYOUT_HOOKS=tools/layout_hooks.tcl HOLD_CENSUS_STAGES=stages.tsv \
      HOLD_CENSUS_SPEF=/var/cache/mrc-build/signoff/mrc-1g1/parasitics/FF.spef
    FLOW_SDC=constraints/mrc_1g1_func.sdc HOLD_CENSUS_OUT=census_func.tsv \
      $LAYOUT_TOOL -exit flow/hold_census.tcl
    FLOW_SDC=constraints/mrc_1g1_shift.sdc HOLD_CENSUS_OUT=census_shift.tsv \
      $LAYOUT_TOOL -exit flow/hold_census.tcl

Each session takes about 4 s. The func session's summary::

    hold census func at ff on FF.spef: 6334 delay cells
    scan input         1298    158   2519      5
    skew SRAM input: 1057 endpoints timed, 1056 with capture later than launch, median 23.0 ps
    route then ECO: 232 endpoints first padded at route and again at the ECO, 518 cells on them, 252 of them from the ECO

The same func session without ``HOLD_CENSUS_SPEF`` extracts the wires
itself. The flow's SDC (``constraints/mrc_1g1_flow.sdc``) was also run
through the script, and the route timing above was a separate session on
route.odb, not kept in the flow.

Not checked
-----------

- The unpadded slack takes a cell's delay off the path and nothing more. The
  change of wire and load when a cell is removed was not timed, nor setup
  at SS.
- FF only. TT and SS hold were not looked at, and the sign-off's own timer
  was not run; its parasitics were read into the flow's timer.
- The gap between the flow's extraction and the sign-off's parasitics was
  not split out of the margin row endpoint by endpoint.
- A cell with several endpoints is counted at its worst one, and a cell
  into other logic at the worst path through it.

Order of fixes
--------------

By size, largest class first:

#. Scan inputs, 3,980 cells: margin 2,052 (a class margin from the
   correlation) and stitch order 1,915 (stitching again after the tree).
#. SRAM inputs, 1,367 cells (estimate): SRAM hold time 656 (a real need,
   to be met by the least-area cells), skew 483 (the SRAM clock pins arrive
   a median 23 ps after the launching flops) and margin 228 (the 25 ps of
   uncertainty, from the correlation).
#. Flop data inputs, 794 cells: margin 404 and skew 382, of which 387 serve
   shift mode alone.
#. Other, 193 cells, 94 of them for shift mode alone.

By cause, margin (2,787 cells) and skew with stitch order (2,841) together
make up 88% of the padding.
