Integration notes
=================

``mrc`` is delivered as one flat hard block with its 24 SRAM macros inside.
Its die is 347.27 x 218.70 um. The receive interface is on the west edge, the
AHB port on the north edge, the decoder link on the east edge, and the core
clock, the core reset and the test ports on the south edge. The block uses M1
to M7, and M8 and above are free over it. Figures below come from runs r10
and r11 (commit a381e05, and a clean clone of f0c829e) unless a line says
otherwise. Figures marked "views build" come from the hand-off views written
by ``make views`` on the final database of the layout now being redone
(``final.odb`` with sha256 98fe4a80), and are refreshed with the release run.

Pins
----

Every signal pin is a 0.024 x 0.084 um rectangle on the die edge, and the
supply pins are the block's M7 straps.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span along the edge (um)
   * - west
     - ``rx_clk``, ``rx_rst_n``, ``rx_data[11:0]``, ``rx_frame`` (15)
     - M4
     - y 96.49 to 119.24
   * - north
     - AHB ports, ``hclk``, ``hresetn``, ``irq`` (96)
     - M5
     - x 163.60 to 280.14
   * - east
     - ``dec_*`` (22)
     - M4
     - y 130.48 to 132.49
   * - south
     - ``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_en``,
       ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]`` (37)
     - M5
     - x 163.60 to 183.66
   * - over the die
     - ``VDD``, ``VSS``, 32 straps each
     - M7
     - x 2.89 to 339.00, each strap from y 2.151 to 216.549

The pins stand 0.096 um apart, every second track. The spans are those of the
views build. Each port's direction and clock are listed in the interface
document (``doc/interface.rst``, Ports).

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
every crossing itself. Each enters through a scan mux. ``core_clk`` and
``rx_clk`` then pass a root gate (an ``ICGx2``) that the block closes when it
is idle, so gating ``core_clk`` in the SoC saves only the always-on controller
and the path from the pin to the gate. ``rx_clk`` is gated at its root beside
the west pins, and its lanes carry matched delays, so that data minus clock at
the capture flops stays within 50 ps at SS and FF (34.5 and 12.1 ps, r10).
The lane budget starts at the block's pins.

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
  the lanes matched to the clock.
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

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - input delay (ps)
     - output delay (ps)
   * - AHB, ``irq``
     - ``hclk`` at the mean arrival at the block's registers
     - 0 to 1,800
     - 0 to 2,000
   * - decoder link
     - ``core_clk`` at the mean arrival at the block's registers
     - 0 to 400
     - 0 to 450
   * - ``rx_data``, ``rx_frame``
     - ``rx_clk`` at its pin, both edges
     - 250 to 550
     -
   * - ``core_rst_n``, ``rx_rst_n``
     - asynchronous
     - 1,000 bound on the wires to the synchronizers
     -

Every input is taken as driven by a ``BUFx4`` LVT cell, and every output as
loaded with 10 fF. The clock uncertainties are 30 and 10 ps (``core_clk``),
40 and 10 ps (``rx_clk``) and 120 and 10 ps (``hclk``) for setup and hold.

The AHB and decoder budgets count from the clock at the block's registers, so
the SoC balances its own tree to them. The constraints take one register
clock pin near the mean as the reference. Its arrival in the views build is
below. A parent that times the block from its models adds the late arrival to
an input's maximum delay and the early one to its minimum, and subtracts the
early arrival from an output's maximum delay and the late one from its
minimum.

.. list-table::
   :header-rows: 1

   * - clock
     - SS late, early (ps)
     - TT late, early (ps)
     - FF late, early (ps)
   * - ``hclk``
     - 186.2, 156.6
     - 140.1, 118.8
     - 115.4, 97.1
   * - ``core_clk``
     - 290.7, 249.3
     - 220.9, 189.8
     - 181.9, 157.0

The ``core_clk`` insertion to the latest register is at most 350 ps at SS
(325.3 ps, r10).

Power and IR drop
-----------------

VDD and VSS are brought out as vertical M7 straps, 0.544 um wide, one pair
every 10.8 um across the whole block. The SoC connects to them from above
along their length, with vias from M8.

The IR-drop limit is shared between the levels of the hierarchy, because their
drops add. ``mrc`` has no hardened partition below it, so its share is the
whole of its 3% per rail, measured from its M7 pins to every cell and macro
pin. The sign-off command measured 0.38% (2.7 mV) on VDD and 0.56% (3.9 mV)
on VSS (r10), with every M7 strap taken as a source along its length. The drop of the SoC's grid to those straps comes on top and
must fit in what the chip's own limit leaves.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - total power on the workload, TT
     - 137.1 mW, estimate
     - sign-off, r10
   * - standard cells on the workload, TT
     - 13.07 mW
     - ``make idle-ratio``, r10
   * - standard cells in idle, TT
     - 0.518 mW, 3.96% of full load
     - ``make idle-ratio``, r10
   * - SRAM macros on the workload, TT
     - 67.1 mW, estimate
     - ``make idle-ratio``, r10

The SRAM macros have typical views only. Their power comes from those views
and from the sign-off settings of 2.5 mW for each ``fakeram_256x128`` and
1.5 mW for each ``fakeram_256x64``, so the totals and the IR drop are
estimates.

Hand-off views
--------------

``make views`` writes every view into ``build/mrc/views/`` from the final
database, then reads each one back and checks the abstract and the timing
models in a small parent. Each corner's timing model and SPEF come from a
session that has that corner's libraries alone, since with several corners
loaded the fast model would take the slow clock-to-output.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - GDS
     - ``mrc.gds``
     - copied from ``make gds``. The SRAM macros are empty cells, taken as
       their LEF pins
   * - LEF abstract
     - ``mrc.lef``
     - obstructions as given below
   * - final netlist
     - ``mrc.v``
     - without tap and fill cells
   * - timing models, SS, TT and FF
     - ``mrc_ss.lib``, ``mrc_tt.lib``, ``mrc_ff.lib``
     - mode func on the corner's own extraction, from constraints without
       ``set_driving_cell``, derates included
   * - SPEF, SS, TT and FF
     - ``mrc_ss.spef``, ``mrc_tt.spef``, ``mrc_ff.spef``
     - the kit has one set of RC rules, so the three are the same extraction
       under each corner's name
   * - SDC, modes func and shift
     - ``mrc_func.sdc``, ``mrc_shift.sdc``
     - the modes' constraints written out on the final database, with the
       reference pins named

Routing blockage of the abstract
--------------------------------

The abstract obstructs M1 to M7 over the whole die except for these openings:

- On its own layer, every signal pin is open over its box grown by the
  layer's spacing (0.024 um on M4 and M5), which is 0.108 um deep from the
  die edge and 0.072 um across. A wire can therefore come in on the pin's
  layer from the die edge.
- Above the pin, each layer up to M7 is open over the pin's box grown by the
  layer's spacing and two pitches (0.12 um on M5, 0.16 um on M6 and M7), up
  to the first layer where other metal of the block lies in that window. In
  the views build 110 of the 170 pins are open up to M7, so that a via stack
  from M8 can land on them. These are all 96 north pins, 7 of the 15 west
  pins, 4 of the 22 east pins and 3 of the 37 south pins. The others are open
  on their own layer only, or one layer above, because the wires of their
  neighbours leave the edge on the layers above. The abstract writer lists
  them in ``build/mrc/logs/views_lef.log``.
- On M7, every VDD and VSS strap is open where it is drawn.
- A sliver between two openings that is narrower than a wire is open too,
  since no block metal can lie there without reaching an opening.

The obstructions carry DESIGNRULEWIDTH at the layer's minimum width, so a
parent router keeps the minimum spacing from them and not the wide-metal
spacing (0.072 um on M4). Cut layers and M8 and above carry no obstruction.

The parent check of ``make views`` places the abstract in a parent die 20 um
larger on each side and routes it in three ways (views build, 0 routing
violations and 0 open nets in each).

.. list-table::
   :header-rows: 1

   * - mode
     - what is routed
   * - edge
     - all 170 signal pins, each from a parent pin on its own layer at the
       parent's edge
   * - above
     - 28 pins open to M7 and at least 0.5 um apart, from parent pins on M8
       and M9, with M1 to M7 blocked from 0.05 um outside the block, so every
       via stack lands inside the block's outline
   * - supply
     - the M7 straps joined to a parent M8 and M9 grid by the grid generator

Note that the router also routed modes edge and supply on the earlier
abstract, which blocked M1 to M7 over the whole die, pins included, and took
no pin from above there. Another router may refuse a pin under an
obstruction, which the present abstract avoids. Neighbouring pins 0.096 um
apart cannot all take a via stack at once.

Timing models in a parent
-------------------------

The models are written while the constraints' derates are in force, so their
arcs already hold the 5% OCV derates and the SRAM paths' 10%. A parent must
therefore set the derate of the block instance to 1.0 (cell delays and cell
checks) and apply its own derates to its own cells and wires only. The models
also carry the clock insertion of each clock as a clock tree path, so the
parent must time the block's clocks propagated. With an ideal clock the timer
takes the insertion off the arcs and every port is misjudged by about the
insertion (300 ps at SS).

The parent check times each model in a parent that holds the block alone,
with the budgets above moved by the reference arrivals, and compares each
port's slack with the block's own timing of the final database and the
corner's SPEF under the sign-off constraints of mode func. Both sides run one
corner to a session. Differences are the model's slack minus the block's, over
the 122 timed ports (views build).

.. list-table::
   :header-rows: 1

   * - corner
     - setup, worst slack block and model (ps)
     - setup, model minus block (ps)
     - hold, worst slack block and model (ps)
     - hold, model minus block (ps)
   * - SS
     - 52.9, 52.5
     - -0.6 to +32.7
     - 30.7, 30.6
     - -1.7 to +6.5
   * - TT
     - 156.3, 156.3
     - -0.9 to +22.7
     - 19.0, 18.9
     - -1.5 to +4.3
   * - FF
     - 169.4, 169.4
     - -0.6 to +17.1
     - 11.0, 11.0
     - -1.0 to +3.4

The model is within 2 ps of the block on the decoder link and the lanes,
where the slacks are small. The larger optimism is at the AHB outputs
(``hrdata``), whose setup slack is over 1 ns. At the two asynchronous resets
the model keeps only the 1.0 ns bound from the pin to the block's edge and
loses the wire inside, so it reads 160 to 272 ps too much slack
(``core_rst_n``) and 108 to 173 ps (``rx_rst_n``) from FF to SS. Inside the
block these wires take up to 198 ps at SS, so the SoC should keep its own part
of the bound under 800 ps.

Views read back
---------------

.. list-table::
   :header-rows: 1

   * - view
     - read into
     - result (views build)
   * - LEF abstract with the kit's technology LEF
     - the router, in a parent, in three routing modes
     - routed clean in each mode, as above. Every pin shape is free of
       obstructions, and the pins equal those of each timing model (170)
   * - timing models
     - the timer, in a parent, one corner a session
     - as in the table above. At SS the model's minimum period for
       ``core_clk`` is 1002.3 ps, over the 1.0 ns period
   * - netlist with each corner's SPEF and ``mrc_func.sdc``
     - the timer, one corner a session
     - 54,609 of 54,689 drivers annotated. Worst setup -2.3, +156.3 and
       +169.4 ps, worst hold +21.5, +11.1 and +4.8 ps at SS, TT and FF
   * - netlist with the SS SPEF and ``mrc_shift.sdc``
     - the timer
     - setup +766.1 ps, hold +12.1 ps at SS
   * - GDS
     - KLayout
     - top cell ``mrc``, 347.274 x 218.700 um, 40 layers

Not read back: the SPEF into an extraction tool, the GDS into DRC or LVS
beyond what sign-off runs, and the models at corners other than the three.
The shift SDC is read at SS alone, where its reference pins were chosen.

Known weaknesses
----------------

- In the views build, mode func at SS reads -2.3 ps of setup inside the block
  (``u_adapt.copy1[1][2][3]``) on the view SPEF, and the model's minimum period
  for ``core_clk`` is 1002.3 ps. A parent timer reports that as a violation.
  The release run must show both at or under 1.0 ns.
- The hold margins are thin at FF (+3.5 ps in shift, +5.7 ps in func, r10),
  and the model reads hold up to 6.5 ps more optimistic than the block.
- The IR figure takes every M7 strap as fed along its length. An SoC grid that
  feeds the straps only where its M8 straps cross them drops more, and its
  drop counts against the chip's limit.
- Timing through the SRAM macros, the power and the IR drop rest on the
  macros' typical-only views and are estimates.
- The timing models hold mode func only. Shift is timed from the netlist, its
  SPEF and ``mrc_shift.sdc``.
- The rx root gate held open raises the idle ratio only from 2.96% to 4.76%
  (build of r07's flow), so no check catches that fault.

Firmware sequence
-----------------

1. After any reset, wait for STATUS.CORE_READY to be 1, then set IRQ_EN.
2. With STATUS.BUSY at 0, write CONFIG, ALIGN, TARGET and the COEF registers.
3. For each record (the center read is record 1), write CMD with OP CAPTURE
   and its RECORD, wait for DONE, check CAPTURE_ERR and the OVERRUN bit of
   the record's LEN register, and clear DONE. The records may be captured in
   any order.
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
