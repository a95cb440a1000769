Integration notes
=================

``mrc`` is delivered as one flat hard block with its 24 SRAM macros inside.
Its die is 347.27 x 218.70 um (runs r10). The
receive interface is on the west edge, the AHB port on the north edge, the
decoder link on the east edge, and the core clock, the core reset and the test
ports on the south edge. The pins of each edge are listed in the floorplan and power
plan, Pins. The block uses M1 to M7, and M8 and above are free over it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - at most
     - the SoC must
   * - ``core_clk``
     - SoC clock unit
     - 1.0 GHz
     - deliver a clean clock, and stop it only while the block is idle
   * - ``rx_clk``
     - analog front end, forwarded with the data
     - 625 MHz
     - deliver it center aligned with the lanes, and keep it running
   * - ``hclk``
     - AHB fabric
     - 250 MHz
     - keep it running while commands or resets are in progress
   * - ``scan_clk``
     - tester
     - 100 MHz
     - drive it only in test, and it may be held low otherwise

The four clocks are asynchronous to each other, and the block synchronizes
every crossing itself. It gates ``core_clk`` and ``rx_clk`` at its own root
gates when idle, so gating ``core_clk`` in the SoC saves only the always-on
controller and the path from the pin to the gate.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
     - clocks that must run
   * - ``core_rst_n``
     - asynchronous, ``dec_valid`` low within four ``core_clk`` edges
     - two synchronizer stages and two flops, then CORE_READY after the AHB
       side has acknowledged
     - ``core_clk`` and ``hclk``, until CORE_READY is 1
   * - ``rx_rst_n``
     - asynchronous, the receive gate opens and both FIFO sides are flushed
     - two synchronizer stages and two flops
     - ``rx_clk`` and ``core_clk``, until the flush is done
   * - ``hresetn``
     - synchronous to ``hclk``
     - synchronous to ``hclk``, and a transfer is taken in the first cycle
       after it
     - ``hclk``, and ``core_clk`` for the core to abort

At power-up all three resets are asserted with all three functional clocks
running, and they may be released in any order. Firmware issues its first
command once STATUS.CORE_READY is 1. What a reset of one domain alone does is
given in the specification, Resets.

What the SoC must guarantee
---------------------------

- ``rx_clk`` comes from the front end with the data, center aligned. At the
  block's pins every lane must be valid from 250 ps before to 250 ps after each
  edge, at every corner, so the SoC's own wiring from the front end must keep
  the lanes matched to the clock. The block's lane budget starts at its pins.
- ``rx_clk`` runs at all times, as in idle. It changes rate between zones only
  while no capture is armed. If it stops while a flush is pending, the core
  clock stays on until it returns, which costs idle power.
- ``core_clk`` may be stopped in the SoC only while STATUS.BUSY is 0 and
  STATUS.CORE_READY is 1, and never while a reset of the block is asserted. A
  command written while it is stopped waits until it runs again.
- ``hclk`` and ``hresetn`` follow the AHB convention, and ``hresetn`` is
  asserted and released synchronously to ``hclk``.
- ``test_mode`` and ``scan_en`` are 0 in functional use. ``test_mode`` stays
  constant for a whole test.
- ``dec_ready`` may be low at any time. The beats do not depend on its
  timing, and ``dec_valid`` never waits for it.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - input delay (ns)
     - output delay (ns)
   * - AHB, ``irq``
     - ``hclk`` at the mean arrival at the block's registers
     - 0 to 1.8
     - 0 to 2.0
   * - decoder link
     - ``core_clk`` at the mean arrival at the block's registers
     - 0 to 0.4
     - 0 to 0.45
   * - ``rx_data``, ``rx_frame``
     - ``rx_clk`` at its pin, both edges
     - 0.25 to 0.55
     -
   * - ``core_rst_n``, ``rx_rst_n``
     - asynchronous
     - 1.0 bound on the wires to the synchronizers
     -

Every input is taken as driven by a ``BUFx4`` LVT cell, and every output as
loaded with 10 fF. The AHB and decoder budgets are referenced to the clock at
the block's registers, so the SoC balances its own trees to those registers.
Their ``core_clk`` insertion is at most 350 ps (325.3 ps at SS in run r10),
and the block's timing models carry the insertion of each clock in their
arcs.

Power and IR drop
-----------------

VDD and VSS are brought out as vertical M7 straps, 0.544 um wide, one pair
every 10.8 um across the whole block. The SoC connects to them from above
along their length.

The IR-drop limit is shared between the levels of the hierarchy, because their
drops add. ``mrc`` has no hardened partition below it, so its share is the
whole of its 3% per rail, measured from its M7 pins to every cell and macro
pin. The drop of the SoC's grid to those pins comes on top and must fit in
what the chip's own limit leaves. The figures behind the block's share are in
the floorplan and power plan, IR budget.

Hand-off views
--------------

``make views`` writes every view into ``build/mrc/views/`` from the routed
database. Each corner's timing model and SPEF come from a session that has
that corner's libraries alone, since with several corners loaded the fast
model would take the slow clock-to-output.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - GDS
     - ``mrc.gds``
     - SRAM macros are empty cells, taken as their LEF pins
   * - LEF abstract
     - ``mrc.lef``
     - blocks M1 to M7 over the whole die, so the SoC routes over the block
       on M8 and M9 only
   * - final netlist
     - ``mrc.v``
     - without tap and fill cells
   * - timing models, SS, TT and FF
     - ``mrc_ss.lib``, ``mrc_tt.lib``, ``mrc_ff.lib``
     - mode func on the corner's own extraction, from constraints without
       ``set_driving_cell``
   * - SPEF, SS, TT and FF
     - ``mrc_ss.spef``, ``mrc_tt.spef``, ``mrc_ff.spef``
     - the kit has one set of RC rules, so the three are the same extraction
       under each corner's name
   * - SDC, modes func and shift
     - ``mrc_func.sdc``, ``mrc_shift.sdc``
     - the modes' constraints as the sign-off reads them, written out on the
       final database

Note that the timing models leave out the block's 5% OCV derates and the
wider derates of its SRAM paths. An SoC that times the block from its models
must apply the derates itself, and it cannot apply the SRAMs' own inside the
block. Path exceptions given with ``-through`` or ``-to`` are also left out,
which can make a model tighter than the block. The models hold mode func only.

Firmware sequence
-----------------

1. After any reset, wait for STATUS.CORE_READY to be 1, then set IRQ_EN.
2. With STATUS.BUSY at 0, write CONFIG, ALIGN, TARGET and the COEF registers.
3. For each record (the center read is record 1), write CMD with OP CAPTURE
   and its RECORD, wait for DONE, check CAPTURE_ERR and the OVERRUN bit of
   the record's LEN register, and clear DONE. The records may be captured in any order.
4. Write CMD with OP RUN and wait for DONE. The decoder receives
   CONFIG.PASSES + 1 passes. Read OFFSETS and the adapted COEF registers, and
   clear DONE. The next RUN starts from those coefficients unless they are
   rewritten.
5. On ABORTED, the command was dropped by a reset. Wait for CORE_READY and
   issue it again. On REFUSED, check BUSY, CORE_READY, the command fields and
   LEN1.

Arming a capture takes about 50 ns from the CMD write: the command crossing,
the opening of the receive gate and the FIFO flush (the sizes and margins,
Capture FIFO). Firmware therefore writes CAPTURE at least 100 ns before the
sector's frame starts. A capture armed too late waits for the next frame.
