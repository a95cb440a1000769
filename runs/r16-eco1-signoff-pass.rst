r16: ECO 1 on release 1.0's database, SIGNOFF PASS
==================================================

ECO 1 adds the decision-change count CHANGES (release 1.1) to the routed
database of release 1.0 (``build/mrc/final.odb`` of commit ccb8b24's flow,
the layout of r14 and r15). ``make eco1`` synthesized the patched copy,
changed release 1.0's database to the target netlist, placed the new cells
with every release 1.0 cell locked, routed the changed nets, and ran release
1.0's two repair rounds, fill and GDS merge on it. The stages after the
netlist change took 3 minutes on 8 threads.

The sign-off command's whole run of ``signoff/mrc_eco1.toml`` with
``--record`` ran through ``make signoff-eco1 SIGNOFF_FLAGS=--record`` on the
working build of commit 449da9b, with the project's own checks beside it. It
ended::

    PASS  frozen       7 of 7 items passed, 574 s
            note: placement: frozen.except allows 163 changes
            note: clock_tree: frozen.except allows 116 changes
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mrc-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and every own check passed::

    final clock_insertion at ss: pass: insertion 329.1 ps, limit 350 ps
    final clock_skew at ss: pass: skew 35.3 ps over 6871 sinks, limit 80 ps
    final clock_skew at ff: pass: skew 22.3 ps over 6871 sinks, limit 80 ps
    final lane_offset at ss: pass: largest offset 27.2 ps, limit 50 ps
    final lane_spread at ss: pass: widest spread 13.7 ps, limit 40 ps
    final slvt_share at ss: pass: 658 SLVT cells of 50583, 1.3 %, limit 28 %
    mrc_scan_tb: PASS
    mrc_reset_tb: PASS
    idle_ratio 3.83
    floorplan rules: all passed

The summary and the timing items are in ``runs/signoff-r16/``. The testbench
and cases of this run are those of the patch at 449da9b. The patch gained
more cases and checks afterwards (the RTL is unchanged), and the release run
r17 runs them.

How the layout got there
------------------------

The router's netlist change keeps every cell that still serves and pairs
registers by name, but it also makes each register's kind follow the
netlist. Given the patched RTL's synthesis alone, it would have turned 7,665
scan flops back into plain flops and dropped the receive lanes' delay
chains. So ``flow/eco1_dft.tcl`` reads release 1.0's scan flops, chains,
lockup latches, scan outputs and lane delays off its final database, and
``flow/eco1_target.tcl`` puts them into the target netlist by name. On
release 1.0's own synthesis that target changed nothing (0 nets), which is
how the method was checked before the patch was used.

Two trial layouts changed the RTL patch before this run:

- The first trial missed setup by 244 ps at SS on the count: the entry's old
  bits, selected by the decision pointer (fanout 31), went through the
  compare and a 16-bit add in one cycle, 1.18 ns of logic. The compare now
  has its own 2-bit register, and the add follows in the next cycle.
- The second trial read -1.4 ps, since the history bits that the 32 entries
  load drove their new loads from the history's own inverter (fanout 37,
  336 ps of slew). The entries now load from a 2-bit copy of the history
  pair, which synthesis keeps.

The target netlist first stitched each new flop after a chain flop of its
clock found by name. One of them, ``u_adapt.decision_copy``, landed after
``u_adapt.delta[0][0]``, which lies far from it, and the long scan wire cost
13 ps on that flop's functional path. Each new flop now follows the nearest
flop of the same clock net, whose clock leaf it also takes, and only the scan
pins whose predecessor changed are connected again (195).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r14)
     - ECO 1 (r16)
   * - setup, worst of all (func, SS)
     - +18.2 ps
     - +18.2 ps
   * - setup in shift (SS)
     - +789.4 ps
     - +789.4 ps
   * - hold in func and in shift (FF)
     - +12.8 and +12.8 ps
     - +13.4 and +13.4 ps
   * - cells added, removed, resized, moved
     - none
     - 545, 163, 0, 0
   * - nets rerouted
     - none
     - 1,162
   * - placed cells (hold delay cells), cell area
     - 50,201 (5,763), 7,320.3 um2
     - 50,583 (5,818), 7,385.4 um2
   * - core_clk insertion, skew at SS and FF
     - 329.1, 35.3 and 22.3 ps
     - 329.1, 35.3 and 22.3 ps
   * - rx lanes, offset at SS and FF, spread at SS and FF
     - 27.2 and 11.3, 13.7 and 7.1 ps
     - 27.2 and 11.3, 13.7 and 7.1 ps
   * - idle ratio at TT, estimate
     - 3.80%
     - 3.83%
   * - power on the workload at TT, estimate
     - 137.2 mW
     - 137.3 mW
   * - IR drop, estimate
     - 0.64%
     - 0.64%

Of the 545 cells added, 375 came with the netlist change (116 scan flops and
259 gates, mostly in the output unit, the sequencer and the register file's
read mux) and 170 with the repair rounds (hold delay cells and buffers).
The 163 removed are 91 that the netlist change removed (50 gates and buffers whose logic
the patched netlist replaces and 41 delay cells on the nets it changed) and
72 hold delay cells that drove scan inputs whose chain predecessor changed,
left driving nothing and swept. No release 1.0 cell was resized or moved, and the
clock tree kept every buffer and leaf net, with 116 new sinks on them.

.. image:: ../doc/images/mrc_eco1_region.png
   :width: 500
   :alt: The region that ECO 1 changed, about 112 by 137 um, with the added
         cells in red over release 1.0's cells in grey

The picture (``make eco1-picture``) shows the changed region of the r16
layout: the output unit and sequencer to the west, the register file's read
mux to the east, and delay cells along the changed scan and macro paths.

Not checked in this run: DRC beyond the default draw of 154 windows, the
mutant draws with other seeds (run on the patched copy by hand, see the
verification notes), and the scan shift and idle ratio simulations with
timing, which run without delays.
