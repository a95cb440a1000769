r27: the flow's extraction against the sign-off's parasitics (layout of r20)
============================================================================

The sign-off's FF parasitics of the grade's layout (run r20, final DEF
sha256 3d48b97b) give less hold than the flow's extraction, by up to a few
ps at flops and about 8 ps at the worst SRAM inputs. Revision B is to find
the cause before it sets a hold margin per endpoint class. We compared the
two SPEF files of r20 net by net and timed the final database of r20 at FF,
endpoint by endpoint, on the flow's extraction in four settings and on the
sign-off's parasitics read into the flow's timer. No layout was built.

Cause
-----

Via resistance is not the cause. The flow's database already carries the
kit's cut resistance (V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8
6.3) because every flow script sources the platform's RC file through
``read_timing``, which sets the via layers of the database, and r20's
final database was saved with them. Both SPEF files show the same 17.2 ohm
resistor on a V1 via to a cell pin. The new setting
``extract_cut_resistance``, written for this run and taken out after it,
sets the same values again, so with it on every
endpoint slack is the same to 0.1 ps, in both modes. Only V9 differs
(6.3 ohm at the sign-off, none in the flow), and no signal route uses it.
``-for_timing`` does not matter either: an extraction without it, written
to SPEF and read back, gives every endpoint the same slack.

The two extractors differ with identical settings. The sign-off's extractor
keeps a straight piece of wire as one resistor and puts most of its
capacitance at one end, and the router's own extraction cuts every wire
into resistors of at most 50 ohm with the capacitance spread along them.
The sign-off's SPEF has 23,878 resistors above 100 ohm on 12,174 nets (the
largest 2,639 ohm), the flow's none. Totals agree: over the 61,018 nets
the median difference is 0.03 fF and -3 ohm (flow less sign-off), and on
clock nets 0.38 fF and -27 ohm. On a long wire, though, the lumped form
reads up to about twice the wire delay. The worst SRAM write data input
shows it::

    sram_clock_18_0_net   sign-off 17.74 fF 1591.9 ohm in 5 resistors (one of 1436.8 ohm), Elmore to sram_clock_18_1/A 20.5 ps
                          flow     16.19 fF 1587.6 ohm in 33 resistors, Elmore 12.0 ps
    sram_clock_18_1/Y     delay 33.90 ps in the flow, 41.80 ps on the sign-off's parasitics (input slew 37 ps against 55 ps)

That net lies in the capture clock of the bank-2 SRAMs, so their clock
arrives 11 ps later on the sign-off's parasitics and the SRAM inputs lose
hold. The launch clocks of flops lose less, because the tree's leaf nets
are short.

Figures
-------

Hold at FF, worst slack of each class and each endpoint's slack less its
slack on the sign-off's parasitics (largest, median, endpoints over 1 ps).
"Setting off" is the flow as it runs, "setting on" the same with the trial
setting ``extract_cut_resistance 1`` (since taken out). Mode func
(``constraints/mrc_1g1_func.sdc``):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst, sign-off (ps)
     - worst, setting off (ps)
     - difference, setting off (ps)
     - worst, setting on (ps)
     - difference, setting on (ps)
   * - flop D
     - 7,640
     - 15.3
     - 16.1
     - 13.4, 0.9, 3,562
     - 16.1
     - 13.4, 0.9, 3,562
   * - flop SI
     - 7,753
     - 14.1
     - 15.3
     - 4.4, 0.4, 758
     - 15.3
     - 4.4, 0.4, 758
   * - SRAM write data
     - 2,880
     - 23.6
     - 30.9
     - 13.4, 3.5, 2,768
     - 30.9
     - 13.4, 3.5, 2,768
   * - SRAM other inputs
     - 240
     - 25.2
     - 31.7
     - 12.9, 2.8, 223
     - 31.7
     - 12.9, 2.8, 223
   * - output port
     - 56
     - 52.9
     - 53.8
     - 3.2, 0.7, 16
     - 53.8
     - 3.2, 0.7, 16

Mode shift (``constraints/mrc_1g1_shift.sdc``), where the setting again
changes nothing:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst, sign-off (ps)
     - worst, flow (ps)
     - difference (ps)
   * - flop D
     - 7,777
     - 13.0
     - 15.7
     - 13.4, 0.7, 3,116
   * - flop SI
     - 7,781
     - 12.9
     - 15.3
     - 5.1, 0.4, 763
   * - SRAM write data
     - 2,880
     - 23.6
     - 30.9
     - 13.4, 3.5, 2,768
   * - SRAM other inputs
     - 240
     - 25.2
     - 31.7
     - 12.9, 2.8, 223
   * - output port
     - 72
     - 52.4
     - 51.3
     - 4.3, -0.5, 6

The residual gap with the setting on is therefore the whole gap: at the
worst endpoint of each class 0.8 ps (flop D) to 2.7 ps (flop D, shift),
1.2 to 2.4 ps (flop SI), 7.3 ps (SRAM write data) and 6.5 ps (other SRAM
inputs). The largest gap of one endpoint is 13.4 ps, at endpoints with
much slack (the flop D one is ``read_at_macro`` of bank 2, with 107 ps).
Taking the cut resistance out altogether (all via layers at 0) moves the
worst slacks by 0.4 to 2.4 ps, in either direction, and does not close the
gap either.

A removal of the gap in the flow therefore needs the sign-off's form of the
wires, not a via setting: either the router's extraction with resistors
that are not cut (the ``-max_res`` option was not tried here; run r28
tried it), or the sign-off's
extractor run on the flow's final DEF and read back with ``read_spef``.
Until one is shown to match, the per-class margin has to carry the gaps
above.

Commands
--------

The layout tool is the one that ``tools/`` names (``LAYOUT_TOOL``)::

    export FLOW_CORNER=ff FLOW_BUILD=/var/cache/mrc-build/1g1 \
      FLOW_SETTINGS=flow/grade_1g1.tcl FLOW_REFERENCE=/var/cache/mrc-build/eco1 \
      PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 DESIGN_TOP=mrc FLOW_THREADS=4 \
      LAYOUT_HOOKS=tools/layout_hooks.tcl CORRELATION_DIR=/var/cache/mrc-work/corr \
      CORRELATION_SPEF=/var/cache/mrc-build/signoff/mrc-1g1/parasitics/FF.spef
    FLOW_SDC=constraints/mrc_1g1_func.sdc $LAYOUT_TOOL -exit flow/hold_correlation.tcl
    FLOW_SDC=constraints/mrc_1g1_shift.sdc $LAYOUT_TOOL -exit flow/hold_correlation.tcl

    python3 scripts/compare_spef.py --allow-loadless \
      /var/cache/mrc-build/signoff/mrc-1g1/parasitics/FF.spef \
      /var/cache/mrc-build/1g1/views/mrc_ff.spef

The script was run as it stood then, with the trial setting; since run r28
it extracts with a list of resistance limits (``CORRELATION_MAX_RES``) in
place of the setting. Each timing session took about 16 s and extracted the
layout four times:
the flow's setting off and on, all via layers at 0, and without
``-for_timing`` through a SPEF file. The net comparison takes 20 s. The
eight nets of the unused input ports (``hburst``, ``hprot``,
``htrans[0]``) are in the flow's SPEF alone, with no wire, and
``--allow-loadless`` lets them pass. Any other net in one file alone, or a
line that cannot be read, stops the script with a nonzero exit: a copy of
the flow's SPEF cut at 50 MB failed with ``cannot read '1'`` at line
1,854,000 and exit 2. The comparison of the flow's SPEF of r20 against the
sign-off's::

    group       nets   dC med   dC max   dR med    dR max dRes med  same n  dT med  dT max
    clock        576    0.379    1.627    -26.8     -75.9      0.0     227   0.028  -0.863
    sram        1276    0.158    1.915     -4.9     -40.8      8.0     342  -0.021  -5.199
    flop_d      6030    0.029    2.647     -1.5     -69.6      0.0    4084   0.000   4.124
    flop_si     7781    0.043   -1.429     -4.0    -107.6      0.0    5073   0.001  -5.010
    other      45355    0.035    2.970     -2.8    -108.8      0.0   29609   0.000 -11.128

The flow's SPEF written by the timing session without ``-for_timing``
gives the same lines.

Not checked
-----------

- The same comparison on revision B, which had no layout yet (run r28).
- The router's extraction with a larger ``-max_res``, and the sign-off's
  extractor run by the flow on its own final DEF (both in run r28).
- The TT and SS files of the sign-off, which are byte for byte the FF file
  (one model in the kit's rules), and setup at SS on either parasitics.
- Coupling: the timer grounds the sign-off's coupling capacitance, as it
  does the flow's, and no crosstalk analysis was run.
- The earlier figures of r19 (8.2 against 17.0 ps at a write data input)
  were taken on r19's layout and were not measured again.
