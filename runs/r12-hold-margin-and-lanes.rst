r12: hold margin at FF, register names and lane lengths
======================================================

After r10 the worst hold slacks at FF were +5.7 ps in func (a record bank 2
macro's write data) and +3.5 ps in shift (``haddr[8]`` to
``u_regs.data_word[6]``). The sign-off reports of r10 list the worst 15 hold
paths at FF in func and the worst 5 in shift, and we read all of them. They
are of two kinds:

- Host inputs in shift. Shift times every port against ``scan_clk`` at its
  mean arrival, and the host registers see ``scan_clk`` about 20 ps after that
  mean, through the host mux. The flow's SDC timed these ports against
  ``hclk`` only, so hold repair never saw the shift budget.
- Scan stitches, a flop's output straight into its neighbour's scan input
  (four of the func paths traced in the r10 netlist ended on a scan input,
  a fifth through a delay cell), and macro write data fed straight from a
  flop. The flow repaired them at
  the tree and at global route to 10 ps on estimated wires, and the ECO only
  mended misses below 2 ps on extracted wires.

Twenty paths a mode were not read, since the reports hold fewer. The fix has
two parts. The flow's SDC now adds the shift budgets against
``scan_clk`` to every functional port (``constraints/mrc_flow.sdc``, shift
port budgets), and the ECO stage repairs hold at FF to a margin on extracted
wires. The first trial (margin 14 ps) left sign-off at +9.9 ps in shift,
because sign-off read up to 4 ps less hold than the ECO on the same paths,
so the margin is 16 ps.

The same runs took synthesis with the RTL reader's register names (commit
904fb08). The names moved the placement, and the rx lane chains, which were
rounded one lane at a time, split between 7 and 8 cells: the lane spread at
SS rose to 37.1 ps and the largest offset to 48.1 ps, both inside their
limits but with little left. The lanes now share one chain length, and only
a lane more than three quarters of a cell off it gets its own.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - hold func FF (ps)
     - hold shift FF (ps)
     - setup SS (ps)
     - delay cells added by the ECO
     - delay cells in all
   * - r10
     - before
     - +5.7
     - +3.5
     - +25.9
     - 0 (margin 2)
     - 2,871
   * - hold1
     - shift budgets, ECO margin 14
     - +10.5
     - +9.9
     - +34.9
     - 1,701
     - 4,574
   * - hold2
     - ECO margin 17
     - +13.3
     - +13.3
     - +21.6
     - 3,857
     - 6,479
   * - main1
     - new register names, ECO margin 16
     - +12.8
     - not read
     - +19.8
     - 3,097
     - 5,715
   * - main2
     - one chain length for the lanes
     - +13.3
     - +13.3
     - +18.2
     - 3,137
     - 5,731

Slacks are the sign-off command's (``--only slack``), worst over SS, TT and
FF. hold1 and hold2 were built from the old synthesis names. main2 is the
layout of commit 02f2de2 that run r13 signs off. Its lanes, from ``make
check-final``:

.. list-table::
   :header-rows: 1

   * - figure
     - main1
     - main2
     - limit
   * - largest lane offset, SS and FF
     - 48.1 and 20.3 ps
     - 27.2 and 11.3 ps
     - 50 ps
   * - widest spread between lanes, SS and FF
     - 37.1 and 21.4 ps
     - 13.7 and 7.1 ps
     - 40 ps

The hold margin cost 2,860 delay cells against r10, and the placed design
grew from 47,508 to 50,168 cells. Setup at SS fell from +25.9 to +18.2 ps.
main1's shift figures were not read, because the run was replaced by main2
before we looked at them.
