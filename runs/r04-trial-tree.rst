r04: timing fixes and the trial clock tree
==========================================

Before this run two kinds of path missed at SS after placement (flow SDC):

::

    hresetn -> u_host_to_core_sync.sync_meta[0]/D      -840.9 ps (-1011.6 after the tree)
    hwdata -> hresp, hreadyout                          -61 / -46 ps

The host reset went straight from its pin (1.8 ns input budget) into a core
synchronizer, inside the 1.0 ns bound of the crossing. It is now registered
on hclk first. The AHB responses were combinational from ``hwdata``, because
a refused command needs ERROR in its first data-phase cycle, and only about
80 ps is left between the 1.8 ns input and 2.0 ns output budgets. A write to
CMD now takes one wait state, and both responses come from flops.

Commit 76d66b4, TAPS = 10:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - synthesized cells
     - 42,114 (6,070 um2)
     -
   * - placed cells
     - 43,875 (6,845 um2)
     -
   * - core, utilization at the floorplan
     - 340.5 x 212.8 um, 52.0%
     - 1.6:1, 52%
   * - WNS, every clock, placement and after the tree
     - met
     - 0
   * - core_clk worst endpoint at placement
     - +4.7 ps (``u_decision_store.next_bits[7]``)
     -
   * - core_clk insertion, trial tree
     - 289.7 to 342.2 ps
     - 350 ps
   * - core_clk skew, trial tree, all sinks
     - 52.6 ps
     - 80 ps
   * - SLVT share after the tree
     - 1.3%
     - 28%
   * - clock buffers
     - 438 (84 BUFx12, 231 BUFx8, 123 BUFx4, all SLVT)
     -

Cells per unit after placement, against the plan:

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
     - synthesized
     - placed
   * - Capture
     - 2,500
     - 1,294
     - 1,282
   * - Record store
     - 5,000
     - 7,320
     - 7,307
   * - Aligner
     - 3,000
     - 5,261
     - 5,220
   * - Equalizer
     - 22,000
     - 8,630
     - 8,503
   * - Adaptation
     - 6,000
     - 7,090
     - 6,450
   * - Re-detector
     - 7,000
     - 7,243
     - 7,209
   * - Registers
     - 1,500
     - 1,788
     - 1,783
   * - Control and output
     - 2,000
     - 1,983
     - 1,981
   * - top level, clocking and repair buffers
     - 1,000
     - 1,505
     - 4,140

Insertion and skew come from the flow's own clock report on placement
wires, at SS, with the macros' clock pins and the always-on flops among the
sinks. They are estimates until the routed design is extracted.

Not run: hold at FF, shift-mode timing, routing, the rx lane skew report.
