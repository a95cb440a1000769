r06: the committed flow from a clean build
==========================================

``make gds`` ran from a clean build folder on commit ce6c770, which adds the
receive-region and port-buffer fixes of r05. It reached the GDS with every
stage passing its own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
     - limit
   * - setup WNS at SS, flow timing on extracted wires
     - met
     - met
     - 0
   * - hold WNS at FF, flow timing on extracted wires
     - +0.6 ps
     - +4.5 ps
     - 0
   * - cells after repair
     - 47,372
     - 47,299
     - about 50,000
   * - SLVT share
     - 1.4%
     - 1.1%
     - 28%
   * - core_clk insertion at SS, flow report
     - 346.1 ps
     - 363.6 ps
     - 350 ps
   * - core_clk skew at SS, flow report
     - 47.1 ps
     - 61.9 ps
     - 80 ps

The insertion limit is missed by 13.6 ps. The late sinks are four macros of
record bank 2 at the south-east, whose clock pins hang on a buffer fed from
the nearest leaf of the register tree::

    363.6 ps  macro  u_record_store.g_bank[2].u_bank.g_macro[3].u_sram.u_macro/clk
    363.5 ps  macro  u_record_store.g_bank[2].u_bank.g_macro[2].u_sram.u_macro/clk
    340.1 ps  macro  u_decision_store.g_macro[2].u_sram.u_macro/clk

The miss came with the r05 fixes, which moved the bank strips and added port
buffers, and its cause in the tree has not been analysed yet. It stands in
``signoff/pending``. The sign-off command has not been run on this layout.
