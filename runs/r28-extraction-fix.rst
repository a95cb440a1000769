r28: the parasitic gap on revision B, its cause and the flow's fix
==================================================================

Run r27 found the flow's hold at FF up to a few ps above the sign-off's on
the grade's layout, with via resistance and ``-for_timing`` ruled out. This
run repeats the comparison on revision B's first layout of the current
scripts, names the cause and removes the gap in the flow behind a setting
that is off by default (``extract_as_signoff``, ``flow/lib.tcl``), which
only revision B sets (``flow/grade_1g1b.tcl``).

Layouts
-------

- b4: ``make 1g1b`` at 8 threads with revision B's settings of that time
  (chains stitched again after the tree, ECO margin 11 ps, SRAM clock pins
  at 16.5 ps of hold uncertainty, the router's own extraction), final DEF
  sha256 4a1734b0. It is the layout b3 of the earlier trials, built again.
- b5: the same with ``extract_as_signoff 1`` and the margins of that time
  (11.5 ps, SRAM clock pins at 2.0 ps). The layout that r29 describes.

The sign-off command judged each with ``--only`` (equiv, structure, slack,
electrical, and rtl and clocks for b4), and its FF parasitics were compared
with the flow's.

Cause
-----

The router's extraction and OpenROAD's extraction, which the sign-off runs,
give different parasitics for the same layout with the same rules file and
the same via resistances. On r20's layout (final DEF 3d48b97b), the net
``sram_clock_18_0_net`` in the bank-2 SRAM clock reads:

.. list-table::
   :header-rows: 1

   * - extraction
     - C (fF)
     - resistors
     - total R (ohm)
     - largest (ohm)
   * - router, from the flow's database
     - 16.19
     - 31
     - 1,437.4
     - 50.0
   * - router, from the final DEF read into a new session
     - 16.19
     - 31
     - 1,437.4
     - 50.0
   * - router, ``-max_res 100000``
     - 16.19
     - 1
     - 1,437.4
     - 1,437.4
   * - router, ``-cc_model 12`` or ``-context_depth 8``
     - 16.19
     - 31
     - 1,437.4
     - 50.0
   * - OpenROAD, from the final DEF, no via resistance
     - 17.74
     - 3
     - 1,446.6
     - 1,436.8
   * - sign-off (r27)
     - 17.74
     - 5
     - 1,591.9
     - 1,436.8

The database or the DEF as the source makes no difference, so the gap is in
the extractors themselves: OpenROAD keeps a straight wire as one resistor
and computes its capacitance differently, here 1.55 fF (10%) more. The
router's resistance limit only changes how it cuts the wire, not its
capacitance, and it did not move the timing gap (below).

Over all nets of b4 the flow's SPEF (router, written without
``-for_timing``) against the sign-off's, from ``scripts/compare_spef.py``
(flow less sign-off; C in fF, R in ohm, Elmore delay to a load in ps)::

    group       nets   dC med   dC max   dR med    dR max dRes med  same n  dT med  dT max
    clock        513    0.398    1.695    -28.0     -88.2      0.0     196   0.030  -0.943
    sram        1192    0.231    2.216     -5.6     -36.7     10.0     274  -0.067  -4.462
    flop_d      5998    0.031    1.772     -1.5     -65.4      0.0    3984   0.000  -2.021
    flop_si     7781    0.136    1.541     -6.1     -32.2      1.0    3284   0.004  -2.440
    other      40867    0.033    2.991     -2.8    -125.5      0.0   26331   0.000 -12.019

Hold at FF on b4, worst endpoint slack of each class (ps), on the router's
extraction ("flow"), on it with ``-max_res 100000``, and on the sign-off's
SPEF read into the flow's timer, from ``flow/hold_correlation.tcl`` with
``CORRELATION_MAX_RES="200 1000 100000"``, in mode func:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - flow
     - ``-max_res 100000``
     - sign-off's SPEF
     - endpoint difference, flow (largest, median, over 1 ps)
     - same, ``-max_res 100000``
   * - flop D
     - 7,640
     - 11.3
     - 11.2
     - 10.6
     - 9.2, 1.0, 3,658
     - 9.7, 1.0, 3,864
   * - flop SI
     - 7,752
     - 11.1
     - 11.0
     - 10.0
     - 4.5, 0.5, 528
     - 4.3, 0.5, 574
   * - SRAM write data
     - 2,880
     - 17.8
     - 17.9
     - 14.5
     - 8.6, 2.5, 2,413
     - 8.9, 2.7, 2,533
   * - SRAM other inputs
     - 240
     - 18.1
     - 18.1
     - 15.7
     - 6.2, 2.6, 229
     - 6.3, 2.9, 230
   * - output port
     - 56
     - 49.5
     - 49.9
     - 49.5
     - 3.2, 0.6, 13
     - 5.2, 0.9, 26

Limits of 200 and 1,000 ohm gave figures between these. In mode shift the
worst flop D endpoint at sign-off, ``u_regs.target_taps[12]`` (an input
port path), reads 14.1 ps on the flow's extraction, 13.8 ps with
``-max_res 100000`` and 10.4 ps on the sign-off's SPEF; the sign-off itself
gave 9.0 ps there (item hold in mode shift at FF), the 1.4 ps between the
two timers on the same SPEF being the port budget, which the SDC takes from
the clock arrivals when it is read. The sign-off judged b4 at
+10.0 ps (func) and +9.0 ps (shift) of hold at FF and +20.5 ps of setup at
SS (func).

Fix
---

With ``extract_as_signoff 1`` the flow's timing on extracted wires (the two
ECO rounds, the final stage's reports and ``check-final``) writes the
stage's DEF, has OpenROAD extract it with the kit's rules and the
database's via resistances, as the sign-off does, and reads that SPEF back.
On b5 the final stage's SPEF and the sign-off's FF SPEF are equal on every
net::

    group       nets   dC med   dC max   dR med    dR max dRes med  same n  dT med  dT max
    clock        513    0.000    0.000      0.0       0.0      0.0     513   0.000   0.000
    sram        1137    0.000    0.000      0.0       0.0      0.0    1137   0.000   0.000
    flop_d      5998    0.000    0.000      0.0       0.0      0.0    5998   0.000   0.000
    flop_si     7781    0.000    0.000      0.0       0.0      0.0    7781   0.000   0.000
    other      40886    0.000    0.000      0.0       0.0      0.0   40886   0.000   0.000

and the timing agrees: the ECO ended with flop inputs at +11.6 ps and the
sign-off found the worst flop input of mode func at +11.6 ps
(``u_capture.u_rx_ddr.fall_capture[2]``). The worst SRAM write input of b5,
``g_bank[1]...g_macro[4]...wd_in[118]``, reads +4.26 ps both in the flow's
timer on either SPEF and in the sign-off. That miss of the goal is no
parasitic gap: b5 set the SRAM clock pins' hold uncertainty to 2.0 ps,
meant as 2.0 ps beyond the clock's own 10 ps, while the setting replaces
the clock's uncertainty at those pins, so the SRAM inputs were repaired to
8 ps less than the flops. Run r29 gives the corrected setting (12.0 ps).

The extraction adds about 15 s to each of the four timing sessions. With
the setting off, releases 1.0, 1.1 and 1.2 rebuilt byte for byte (final
DEFs 4173b7aa, f9e19802, 3d48b97b at 8 threads).

Commands
--------

The layout tool is the one that ``tools/`` names (``LAYOUT_TOOL``)::

    export FLOW_CORNER=ff FLOW_BUILD=build/1g1b FLOW_SETTINGS=flow/grade_1g1b.tcl \
      FLOW_REFERENCE=build/eco1 PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 DESIGN_TOP=mrc \
      FLOW_THREADS=4 LAYOUT_HOOKS=tools/layout_hooks.tcl CORRELATION_DIR=<scratch> \
      CORRELATION_SPEF=build/signoff/b4/parasitics/FF.spef CORRELATION_MAX_RES="200 1000 100000"
    FLOW_SDC=constraints/mrc_1g1_func.sdc $LAYOUT_TOOL -exit flow/hold_correlation.tcl
    FLOW_SDC=constraints/mrc_1g1_shift.sdc $LAYOUT_TOOL -exit flow/hold_correlation.tcl
    python3 scripts/compare_spef.py --allow-loadless build/signoff/b4/parasitics/FF.spef <scratch>/flow_plain_ff.spef
    python3 scripts/compare_spef.py --allow-loadless build/signoff/b5/parasitics/FF.spef build/1g1b/extract/layout.spef

The single-net extractions were scratch scripts of five lines each
(``read_db`` or ``read_lef`` and ``read_def``, ``define_process_corner``,
``extract_parasitics`` with the kit's rules, ``write_spef``), run by the
router and by OpenROAD, and are not kept.

Not checked
-----------

- Why the two extractors compute different capacitance from one rules
  file; the router's other options were not tried.
- Setup at SS on the two extractions, other than through the sign-off's
  slack items of b4 and b5.
- The TT and SS SPEF of the sign-off, which r27 found equal to the FF file.
