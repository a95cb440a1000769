r22: root-gate checks of the testbench, corrected
==================================================

Commit c3a8768 changes the testbench's two root-gate checks in
test=rx_reset, and nothing else in ``tb/mrc_tb.sv`` that a run uses (design
review, B1). The RTL, the model, the cases, the constraints, the flow and
the layouts did not change. The checks are described in the verification
notes (Root clock gates).

- Wake: the latency counts core_clk edges from the ``hclk`` edge that ends
  the CMD write's data phase, and every timed CMD write ends its data phase
  midway between two core_clk edges. The bench holds ``hclk`` low for
  longer, once and by less than one ``hclk`` period, before the write.
- Closing: one RUN's request reaches the gate's controller on the 21st
  core_clk edge after the ``hclk`` edge that sets DONE, and one on the 23rd.
  They must match the open and closed latencies.
- ``+core_offset_ns=`` moves the core_clk start (default 0.137 ns, as
  before).

Bench runs by hand
------------------

The bench was built with the simulator as the sign-off builds it (the same
command line, from its ``.cmd`` file) from scratch copies of the sources:
release 1.1's (the ECO 1 patch applied, which still applies with offsets
only) and release 1.0's, each with the corrected bench, and release 1.1's
with the old bench plus two lines that print its counts. Each ran
``+test=rx_reset +rx_period_ns=1.62 +core_offset_ns=O +period_ns=P`` for the
nine periods P below and the four offsets O of 0.137, 0.3, 0.5 and 0.8 ns.
At 1.0 ns with O = 0.5 every ``hclk`` edge coincides with a core_clk edge.

Counts in core_clk cycles. Old checks: the wake check's closed/open count
from the address phase, then the closing check's RUNs at the second/third
``hclk`` edge after DONE; the old check passes when closed = open + 1 and
the two closing counts equal open and closed. New checks: closed and open
from the data phase, then the RUNs whose requests reach the controller on
the 21st and 23rd edge after DONE.

.. list-table::
   :header-rows: 1

   * - period (ns)
     - old, O = 0.137
     - old, O = 0.3
     - old, O = 0.5
     - old, O = 0.8
     - new, every O, release 1.1 and 1.0 RTL
   * - 0.80
     - 73/72, 73/73 FAIL
     - 73/72, 73/73 FAIL
     - 73/72, 73/73 FAIL
     - 73/72, 73/73 FAIL
     - 63/62, 62/63 pass
   * - 0.85
     - 73/71, 73/73 FAIL
     - 72/71, 73/72 FAIL
     - 72/72, 72/72 FAIL
     - 73/71, 72/73 FAIL
     - 63/62, 62/63 pass
   * - 0.87
     - 72/71, 71/72 pass
     - 72/71, 71/72 pass
     - 72/72, 72/72 FAIL
     - 73/71, 71/72 FAIL
     - 63/62, 62/63 pass
   * - 0.889
     - 72/71, 71/72 pass
     - 72/71, 71/72 pass
     - 72/71, 71/72 pass
     - 72/71, 71/72 pass
     - 63/62, 62/63 pass
   * - 0.90
     - 72/71, 71/72 pass
     - 72/71, 71/72 pass
     - 72/71, 70/72 FAIL
     - 72/70, 71/72 FAIL
     - 63/62, 62/63 pass
   * - 0.909
     - 72/70, 71/72 FAIL
     - 72/71, 71/72 pass
     - 71/71, 70/71 FAIL
     - 72/71, 71/71 FAIL
     - 63/62, 62/63 pass
   * - 0.92
     - 72/70, 71/72 FAIL
     - 72/71, 71/72 pass
     - 71/71, 70/72 FAIL
     - 72/71, 71/72 pass
     - 63/62, 62/63 pass
   * - 0.95
     - 72/70, 71/71 FAIL
     - 71/70, 70/72 FAIL
     - 71/71, 70/71 FAIL
     - 72/71, 71/71 FAIL
     - 63/62, 62/63 pass
   * - 1.00
     - 71/70, 70/71 pass
     - 71/70, 70/71 pass
     - 72/71, 71/72 pass
     - 71/70, 70/71 pass
     - 63/62, 62/63 pass

The old checks failed at 20 of the 36 points. The new ones passed at all 36
on release 1.1's RTL and at all 36 on release 1.0's, with the same counts
everywhere, and the whole run printed BENCH PASS each time. The
bench's generator rounds each half period to 1 ps, so "0.909 ns" runs at
0.910 ns; the bench measures the edges it places against.

Bad inputs
----------

Scratch copies of the RTL (release 1.1's at 1.0 and 0.909 ns, release 1.0's
at 1.0 ns) and of the corrected bench, run with test=rx_reset. Every one
failed the run, with the same first failure at each period; the counts are
at 1.0 ns and equal at 0.909 ns.

.. list-table::
   :header-rows: 1

   * - bad input
     - first failure printed
   * - ``core_gate_enable`` held at 1 (as mutant 106 of the default draw)
     - ``core gate wake: a RUN that finds the gate closed starts one core_clk
       cycle late: 62 core_clk cycles from the CMD data phase to the first
       beat, 62 with the gate held open``
   * - gate closing two edges early (``IDLE_CYCLES`` 14)
     - ``core gate closes on the 21st or 22nd core_clk edge after DONE: 63
       core_clk cycles with the request at edge 21, 63 at edge 23 (open 62,
       closed 63)``
   * - gate closing two edges late (``IDLE_CYCLES`` 18)
     - ``core gate closes on the 21st or 22nd core_clk edge after DONE: 62
       core_clk cycles with the request at edge 21, 62 at edge 23 (open 62,
       closed 63)``
   * - wake of two cycles (the enable rises one edge after the wake)
     - ``core gate wake: a RUN that finds the gate closed starts one core_clk
       cycle late: 64 core_clk cycles from the CMD data phase to the first
       beat, 62 with the gate held open``
   * - bench: ``hclk`` held 100 ps too long
     - ``timed RUN: CMD data phase ended at 22542.237 ns, not at
       22542.137 ns``
   * - bench: closing probe asked for on the 8th edge after DONE
     - ``RUN with its request at core_clk edge 8 after DONE: CMD data phase
       cannot end at 22528.137 ns, 5.000 ns after the last hclk edge``
   * - bench: DONE taken 100 ps after irq rises
     - ``irq rose at 22523.237 ns, off an hclk edge``

With the wake taking two cycles, the closing check still passed (its open
probe gave 62 and its closed one 64, equal to the two latencies), so only
the wake check caught it. With the gate held open, both latencies were 62
and only the wake check failed. The closing faults left the wake check
passing.

Sign-off
--------

``signoff/pending`` lost the grade's five bench rows. The sign-off command
refuses a pending row on its lock check (``SIGNOFF ERROR: signoff/pending:
mrc-1g1:lock:files: the lock can't be left open``, also with a reason that
starts with 'tool:'), so the locked copy of the bench, still release 1.1's,
cannot be listed as open. Each run below therefore ends SIGNOFF FAIL with
the lock's files item as its only failure, and the project's own row
``lock-renewal:tb/mrc_tb.sv`` says why.

Whole run of the grade, ``signoff run signoff/mrc_1g1.toml`` on the grade's
layout of r20 (final DEF 3d48b97b), 04:43 to 04:59 UTC: SIGNOFF FAIL, 29 passed,
failed: lock. Bench 17 of 17, coverage 99.6% of lines and 99.0% of
branches, mutants 29 of 30 and 17 of 20 (survivors 2, 92, 95 and 97; 106
caught by test=rx_reset), gatesim 24 of 24 (test=rx_reset passed on the
synthesized and the final netlist from three random starts and all ones at
0.909 ns). Every other check passed as in r20, and the record check passed
16 of 16 with every recorded figure unchanged, so nothing was recorded
again. The timing items are the same as r21's line for line.

``signoff run signoff/mrc.toml --only lock,design,bench,coverage,mutants,gatesim``
with its own ``--out`` (04:59 to 05:05, beside the next): SIGNOFF FAIL, 5 passed, failed: lock.
Bench 17 of 17, coverage 99.6% and 99.0%, mutants 29 of 30 and 17 of 20
with survivors 2, 92, 95 and 97, as with the old bench (r14, r15), gatesim
24 of 24, test=rx_reset on release 1.0's netlists at 1.0 ns included.

The same for ``signoff/mrc_eco1.toml`` (04:59 to 05:05): SIGNOFF FAIL, 5 passed,
failed: lock. Bench 17 of 17, coverage 99.6% and 99.0%, mutants 29 of 30 and
17 of 20 with survivors 2, 92, 95 and 97, as with the old bench (r16, r17),
gatesim 24 of 24.

No draw leaves more survivors with the corrected bench than with the old
one. Summaries and the grade's timing items are in ``runs/signoff-r22/``.

Not done here: the bench runs above use the simulator the sign-off uses
and no other, and no run uses delays on the netlists. The midway placement
keeps the reference edge at least 400 ps from a core_clk edge at 0.8 ns.
