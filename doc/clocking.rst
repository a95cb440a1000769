Clock plan
==========

The block has four clocks, asynchronous to each other. Each enters through a
scan mux (``mrc_clock_mux``, an ``AO22x2`` that passes ``scan_clk`` while
``test_mode`` is 1). ``core_clk`` and ``rx_clk`` then pass a root gate
(``mrc_clock_gate``, an ``ICGx2`` with ``test_mode`` on its test enable), so
that both trees stop while the drive is idle. ``hclk`` has no gate, because the
AHB port must stay alive.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - root
     - position
     - sinks
   * - ``core_clk``
     - 1.0 ns
     - mux, root gate
     - die center
     - every core register and all 24 macros
   * - ``rx_clk``
     - 1.6 ns
     - mux, root gate
     - west edge, beside the pin
     - capture flops and the FIFO write side, about 250 flops
   * - ``hclk``
     - 4.0 ns
     - mux
     - left to the placer
     - register file
   * - ``scan_clk``
     - 10 ns
     - the three muxes
     - pin at the south center
     - every register, in shift only

Root gates and always-on controllers
------------------------------------

Each root gate is opened by a small controller on the ungated clock, between
the mux and the gate. The conditions that open and close each gate are given
in the specification, Clocks. The core controller holds the reset synchronizer
and its two flops, the synchronizers from the AHB and receive sides, the
16-cycle idle counter and the gate enable flop, about 20 flops in all. The gate
enable is taken from the first of the two reset flops, one cycle ahead, so the
gate is already open on the edge at which the domain enters reset. The receive
controller is built the same way with fewer flops, beside the receive root
gate.

The core always-on flops are clocked ahead of the root gate, so on a plain
branch they would lead the gated flops by the gate and the whole tree, far
beyond the skew limit (the design review, R4). They hang on their own branch,
built from the tree's buffer types, whose delay matches the mean insertion of
the gated tree, the root gate's delay included. Their clock pins count in the
skew report like every other sink.

Core clock insertion and skew
-----------------------------

The limit is 350 ps of insertion at SS, root gates included, and 80 ps of skew
at SS and FF over every sink, the 24 macro clock pins and the always-on flops
included. The tree runs from the ``core_clk`` pin at the south center to the
root gate at the die center (111 um), then to the farthest core corner
(175 + 109 = 284 um), about 395 um in all.

The plan placed a trunk and the first split levels by script on M6 and M7,
with this budget at SS: 70 ps for the pin, the scan mux and the root gate,
170 ps for the trunk, 40 ps for the last levels and 70 ps of margin. On M6,
100 um of wire is about 1.2 kOhm and 18 fF by the kit's layer values, so the
repeaters set the trunk's delay. An LVT tree on M5 was estimated at 360 to
415 ps in all (the design review, R5).

The tree as built is the tree builder's own, below the root gate, with its
wires estimated on M5 and routed on the clock layers. It met both limits on
extracted wires, so the scripted trunk was not written. The table splits the
insertion of the latest sink on the layout of run r14 (a record bank 1
macro's clock pin, late arrivals at SS with the 5% derate), as ``make
check-final`` prints it.

.. list-table::
   :header-rows: 1

   * - segment
     - cells
     - arrival at its end (ps)
     - share (ps)
   * - pin buffer and scan mux
     - ``BUFx12``, ``AO22x2``
     - 71.0
     - 71.0
   * - root gate
     - ``ICGx2``
     - 100.5
     - 29.5
   * - trunk, four levels to the leaf driver
     - ``BUFx12``
     - 236.3
     - 135.8
   * - last levels: a branch buffer and the macro's own driver
     - ``BUFx4``, ``BUFx12``
     - 324.2
     - 87.9
   * - wire to the macro's clock pin
     -
     - 329.1
     - 4.9

The earliest sink sees 293.8 ps, so the skew is 35.3 ps at SS, and 22.3 ps
at FF. The macros take 305.3 to 329.1 ps, the latest of all sinks.

- Clock buffers may be SLVT. They are a few hundred cells against the 28%
  allowance.
- The tree builder aims at 60 ps of skew. The other 20 ps are left for the
  macro clock pins, which are hung on copies of their nearest leaf drivers
  after the tree is built, and for the always-on branch.
- A macro more than 40 um from every leaf net (the south-east macros of
  record bank 2, where no registers sit) is fed from the net one level up,
  through one driver beside that net and one beside the macro. The skipped
  level pays for the second driver and the long wire.
- A trial tree is built at the first floorplan, before the outline is frozen.

Advance enable gates
--------------------

The datapath from the record readers to the survivors moves on one advance
enable. The sequencer registers it and keeps one copy for each unit (equalizer,
adaptation, detector, reader pops, decision pop), and each unit applies its
copy through its own ``mrc_clock_gate``. A stall therefore freezes every stage
together (the design review, R2).

- The gate enable is the advance copy or the datapath clear, so every gated
  register gets an edge while its clear is asserted. The adaptation's gate also
  opens for the coefficient load.
- The test enable of these gates is ``scan_en``, so they pass the clock during
  shift and follow their enables during capture.
- The enable is checked at the gate's latch against the gate's own clock pin,
  which is earlier than the launching copy flop by the levels below the gate.
  Each copy flop is placed beside its gate to leave that path short.
- A unit gate adds an ``ICGx2`` delay (about 20 to 45 ps at SS in the kit's
  tables) to the insertion of the registers behind it. The budget above has no
  line for it, so it is taken from the 70 ps margin.

Receive clock and lanes
-----------------------

``rx_clk`` passes the pin, the mux and the root gate at the west edge, then a
short balanced tree. Each lane (12 data bits and the frame bit) gets a delay
from its pin built from the same cell types as the clock path, so that data and
clock track across corners. A lane feeds its rising-edge and falling-edge
capture flops (``rise_capture``, ``fall_capture``), which sit side by side. The
constraints time the lanes against the clock at its pin, so every check covers
the whole clock path.

At the pins a lane is valid from 250 ps before to 250 ps after each edge. The
target is data arrival minus clock arrival at the capture flops within
+-50 ps at SS and FF, and lanes within 40 ps of each other. The window leaves
this:

.. list-table::
   :header-rows: 1

   * - item
     - setup side (ps)
     - hold side (ps)
   * - half of the valid window at the pins
     - 250
     - 250
   * - data minus clock at its limit
     - -50
     - -50
   * - clock uncertainty
     - -40
     - -10
   * - scan flop setup or hold at SS, slews up to 40 ps (kit)
     - -33
     - -23
   * - left for variation on the matched paths
     - 127
     - 167

With 5% variation on both the clock path and the matched data path, each of
delay D, the check loses about 0.1 D. The window therefore holds for paths up
to about 1.2 ns, far longer than the receive clock path. It is the +-50 ps
target and the 40 ps lane spread that bind, and they are met by matching, not
by slack.

- Each lane delay is a chain of ``BUFx4`` SLVT cells, the tree's own buffer
  type, between the lane's port buffer and its two capture flops. The clock
  tree stage measures every lane at SS and sizes its chain in whole cells of
  about 24 ps. Eight cells match the 180 ps of the pin, mux, root gate and
  tree. Later repairs leave the chains alone.
- Each falling-edge capture flop is placed beside its rising-edge twin, so
  that both see the same lane wire.
- The mux and the gate have different rise and fall delays, so the figure is
  taken for each edge. The falling edge captures in ``SDFL`` flops.

Scan clocking
-------------

In shift, ``test_mode`` makes all three muxes pass ``scan_clk`` and forces both
root gates open, and ``scan_en`` opens the unit gates. Every register then runs
on ``scan_clk`` through its own domain's tree. The three trees are not balanced
to each other, so a lockup latch (``DLLx1``, open while its clock is low) is
placed where a chain passes from the rising-edge flops of one domain to those
of another.

- There are 16 chains of about 600 flops, stitched by location after the first
  global placement, with both ends near the scan pins at the south center.
- Within a chain, all falling-edge flops (the 13 ``fall_capture`` flops of the
  rx lanes) come ahead of all rising-edge flops, and the core domain comes
  last. A bit launched on a falling edge is held half a cycle before the next
  rising edge takes it, so that change needs no latch. The reverse order would
  pass a bit through two flops in one cycle, which no lockup latch prevents,
  so the flow stops if it ever occurs.
- No chain ends on the first stage of a synchronizer.
- The reset synchronizers' flops have an asynchronous reset and stay out of the
  chains. The scan step lists the six of them in ``scan_excluded.tsv`` among
  the build's reports. In test mode the reset pins drive their domains directly.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - constraints
   * - func
     - 0
     - 0
     - ``core_clk``, ``rx_clk``, ``hclk``
     - ``constraints/mrc_func.sdc``
   * - shift
     - 1
     - 1
     - ``scan_clk`` at 10 ns
     - ``constraints/mrc_shift.sdc``
   * - flow only
     - free
     - free
     - all four, ``scan_clk`` at 8 ns
     - ``constraints/mrc_flow.sdc``

With ``test_mode`` held at 1 the timer passes no edge through a root gate, so
a flow run in mode shift would see no shift path behind the gates and repair
no hold there (the design review, R9). The flow therefore times and repairs
with both controls free. Its ``scan_clk`` period of 8 ns is a multiple of all
three functional periods, so that a register seen by both clocks is timed no
tighter than in function. Sign-off holds each mode by case analysis.

Every crossing between the functional clocks is bounded at 1.0 ns with the
clock latency ignored and has no hold check. There are no clock groups.

Derivative T (release 2.0)
--------------------------

Release 2.0 keeps the clocks, muxes, root gates, modes and crossings above,
at release 1.0's periods, but places them for its tall outline. The
``core_clk`` pin is at mid-height on the east edge, 77 um of wire from its
mux and root gate, which stand on the logic band's centre line at
mid-height. There the flow gives them the kit's fast ``AO22x2`` and
``ICGx4`` in place of the slow ``AO22x2`` and ``ICGx2``, which took 83 ps
for the pair against 59 ps (run r33). The ``rx_clk`` mux and gate stand at
the band's south end beside ``rx_clk``, and the ``hclk`` mux at the band's
west edge level with ``hclk``. The macros' clock pins point toward
mid-height, and each macro's clock driver stands on its channel's rows
beside the pin. Insertion is 301.8 ps at SS and skew 54.0 ps at SS and
44.0 ps at FF (run r35). The specification's section on derivative T gives
the rest.
