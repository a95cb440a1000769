r10: whole sign-off, SIGNOFF PASS
=================================

After r09 the two pending rows that the sign-off command had flagged came off
``signoff/pending``, with the project's rows for the lanes, the core clock
insertion and the idle ratio. The layout was rebuilt from a381e05 (the scan
step's new list of left-out flops only), and its final DEF was identical to
r09's. The sign-off command then ran in full, without ``--record``, in 50
minutes, and ended::

    PASS  slack        42 of 42 items passed, 966 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks ran on the same build:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - ``check-final``: core_clk insertion at SS
     - 325.3 ps
     - 350 ps
   * - ``check-final``: core_clk skew at SS and FF
     - 41.8 and 30.1 ps over 6,771 sinks
     - 80 ps
   * - ``check-final``: rx lane data minus clock, SS and FF
     - 34.5 and 12.1 ps at worst
     - 50 ps
   * - ``check-final``: spread between lanes, SS and FF
     - 4.8 and 3.5 ps
     - 40 ps
   * - ``check-final``: SLVT share
     - 616 of 47,508 cells, 1.3%
     - 28%
   * - ``idle-ratio``: idle over workload standard-cell power at TT
     - 3.96% (0.518 mW against 13.07 mW), estimate
     - 15%
   * - ``sim-scan``: pattern through all 16 chains
     - pass
     -
   * - ``sim-reset``: no control output unknown after reset
     - pass (run in CI)
     -

The worst slacks are thin: hold is +3.5 ps in shift at FF (``haddr[8]`` to
``u_regs.data_word[6]``) and +5.7 ps in func at FF (into a bank 2 macro's
write data), and setup +25.9 ps in func at SS. Paths that touch the SRAM
macros rest on their typical-only views and are estimates, as are the power
(137.1 mW on the workload at TT) and the IR drop (0.56%).

The timing, clock, drop and power items of the report are in
``signoff-r10/timing.txt``, and the summary in ``signoff-r10/summary.txt``.
