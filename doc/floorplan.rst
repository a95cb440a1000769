Floorplan and power plan
========================

The block is a flat rectangle, 1.6 times as wide as it is high. The 24 macros
stand in two rows along the south and north edges, and the logic fills the
band between them. Samples enter at the west edge and move east through the
readers, the equalizer and the detector, and beats leave at the east edge.

The figures below come from the plan and from the kit's LEF, not from a run.
The standard-cell area is the planned 8,000 um2 (50,000 cells at 0.16 um2 on
average). The first synthesized area replaces it, and the outline is fixed at
RTL freeze.

Outline
-------

Utilization counts standard cells and macros over the core area, as the flow
and sign-off count it. We size the core for 52% and snap it to whole sites
(0.054 um) and rows (0.27 um).

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - basis
   * - ``fakeram_256x128``, 16.72 x 84 um
     - 21 x 1,404.5 = 29,494 um2
     - kit LEF
   * - ``fakeram_256x64``, 16.72 x 42 um
     - 3 x 702.2 = 2,107 um2
     - kit LEF
   * - standard cells, scan flops included
     - 8,000 um2
     - planned
   * - cells and macros
     - 39,601 um2
     - planned
   * - core at 52%, 1.6:1
     - 76,155 um2, 349.06 x 218.16 um after snapping
     - planned
   * - die, 2.16 um (8 rows) each side
     - 353.38 x 222.48 um
     - planned

The cell area must be taken after the flops are swapped for scan flops. Each
swap adds 0.073 um2 (``DFFHQNx1`` to ``SDFHx1``), which is about 700 um2 for
the planned 9,600 flops, or nearly one point of utilization.

Macro rows
----------

Every macro has all its signal pins on M4 along one edge, the west edge when
unrotated, with the clock pin at the top of that edge. A record macro has 267
of them. The macros obstruct M1 to M4, so M5 to M7 pass over them.

- The south row holds bank 0, running east from the west corner, and bank 2,
  running west from the east corner. A 20 um gap at the center is left for the
  core and test pins.
- The north row holds bank 1 from the west corner, then the center gap for the
  AHB pins and the register file, then the three decision macros at the east
  end.
- Within a bank the macros go in pairs whose pin edges face a shared channel,
  and the pairs stand back to back 1.08 um apart. A bank has three channels,
  and its seventh macro faces the center gap. Of the decision macros, the west
  one faces the register file and the other two share a channel.
- Every clock pin points to the middle band, so the core tree reaches all 24
  macros from the band with short stubs.

.. list-table::
   :header-rows: 1

   * - row
     - pins west
     - pins east
     - clock pin
   * - south
     - R0
     - MY
     - top, next to the band
   * - north
     - MX
     - R180
     - bottom, next to the band

Each macro is moved by less than one track so that its M4 pins sit on the M4
tracks. The six south channels share the width left after the 14 macros, the
center gap and the six back-to-back gaps, which gives 14.74 um at the planned
area. The flow stops if a channel comes out under 12 um.

A bank channel faces 534 signal pins of two record macros. Their wires leave
on M4 and turn onto M3, M5 and M7 inside the channel or over the macros. The
wide buses stay local. Every bank has one bus register that drives all seven
macros and one read mux, placed at the middle of the bank where its channels
open into the band.
Only two samples per record per cycle travel on to the equalizer.

Pins
----

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - span (um)
     - pins
     - layer
   * - receive (``rx_*``)
     - west
     - middle band, y 86.2 to 136.3
     - 15
     - M4
   * - AHB (``h*``, ``irq``)
     - north
     - north center gap, x 166.7 to 285.2
     - 96
     - M5
   * - decoder (``dec_*``)
     - east
     - middle band, y 86.2 to 136.3
     - 22
     - M4
   * - core and test (``core_*``, ``scan_*``, ``test_mode``)
     - south
     - south center gap, x 166.7 to 186.7
     - 37
     - M5

The spans are planned and follow the outline. Every port belongs to exactly one
group, and the flow stops otherwise.

Logic placement
---------------

The logic is placed west to east in data-flow order. The lengths below assume
the placement density of 0.60 in the 50.16 um band and are planned.

.. list-table::
   :header-rows: 1

   * - position
     - units
     - planned cells
     - band length
   * - west pins
     - rx root gate, lane delays, capture flops, FIFO write side, packer
     - 2,500
     - about 60 um, with the next line
   * - west
     - record readers, aligner
     - 8,000
     -
   * - center
     - equalizer and adaptation
     - 28,000
     - about 150 um
   * - east
     - detector, output FIFO, decoder pins
     - 9,000
     - about 50 um
   * - north center gap
     - register file
     - 1,500
     -

The record readers' line counts the whole record store, but each bank's bus
register and read mux stay at their bank as described above. The core root
gate sits at the die center (176.7, 111.2 um), fed from the ``core_clk`` pin at
the south center through the south gap.

The plan held the equalizer and the adaptation together by a region, so that
the fanout of the coefficients into both sample lanes stays short. A trial
(runs r02) showed that the placer keeps them together without it, while the
region pushed core_clk insertion to 357 ps, over the 350 ps limit. We place
them without a region, side by side at the die center.

Keep-outs
---------

.. list-table::
   :header-rows: 1

   * - keep-out
     - size
     - reason
   * - die edge to core
     - 2.16 um (8 rows)
     - pin access
   * - macro halo
     - 1.08 um each side
     - rows and taps stay clear of the macro edge
   * - back-to-back gap
     - 1.08 um, blocked
     - no rows fit
   * - channels under 16.16 um
     - whole channel blocked
     - a row piece under 14 um gets no tap, and two halos take 2.16 um
   * - power grid halo
     - 0.54 um
     - inside the row halo, so rails next to a macro reach a strap
   * - far ends of the outer channels
     - no registers
     - their clock would be the latest sinks of the core tree

At the planned area every channel is 14.74 um wide and so carries wires only,
and the bank logic sits at the channel mouths in the band.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.27
   * - M5
     - vertical straps over the core and every macro
     - 0.12
     - 5.4
   * - M6
     - horizontal straps
     - 0.288
     - 5.4
   * - M7
     - vertical straps, the block's supply pins
     - 0.544
     - 10.8

A pitch is that of one VDD and VSS pair. The rails join M5 directly, M5 joins
M6 and M6 joins M7. The V6 cuts use a 0.078 um pitch, because the default cuts
break the V6 spacing rule. The macros' supply pins are M4 stripes across the
macro every 0.77 um, and the M5 straps over each macro (about three pairs)
pick them up and join the M6 straps.

IR budget
---------

The limit is 3% of the supply on each rail, which is 21 mV at the nominal
0.7 V (18.9 mV at 0.63 V). We take every macro as active at once, at
2.5 mW for a ``fakeram_256x128`` and 1.5 mW for a ``fakeram_256x64``.

.. list-table::
   :header-rows: 1

   * - case
     - macro power
     - current at 0.7 V
   * - every macro active
     - 21 x 2.5 + 3 x 1.5 = 57 mW
     - 81 mA
   * - five active at once, the largest
     - 5 x 2.5 = 12.5 mW
     - 18 mA
   * - one record macro
     - 2.5 mW
     - 3.6 mA
   * - one decision macro
     - 1.5 mW
     - 2.1 mA

The case of every macro active bounds any five. Standard-cell power comes from
the workload run's activity, and there is no figure for it yet. The drop is
measured from the M7 pins, and the integration notes state the block's share.

Routing layers
--------------

The block uses M1 to M7 and nothing above. M1 carries the cell pins and the
rails. The router routes signals on M2 to M7 and the clock on M4 to M7.
Pins are on M4 (west and east) and M5 (north and
south), and the supply straps are on M5, M6 and M7.

Derivative T (release 2.0)
--------------------------

Release 2.0 is laid out anew for a tall slot with the data flowing south to
north. The figures below are those of the layout of run r35 (``make tall``,
``flow/floorplan_tall.tcl`` with the settings of ``flow/tall.tcl``), from its
floorplan, pins and trial-tree reports.

Outline and columns
~~~~~~~~~~~~~~~~~~~

The die is 217.944 x 348.570 um (75,969 um2, 1.599 times as high as wide),
and the core 213.624 x 344.250 um (3,956 sites by 1,275 rows) inside
2.16 um margins. Utilization is 52.0% at the synthesized cell area with scan
flops (6,667 um2) and 31,601 um2 of macros.

.. list-table::
   :header-rows: 1

   * - column
     - x (um)
     - pins face
     - macros, south to north
   * - 1
     - 2.160 to 18.880
     - east (MY, R180)
     - bank 0 words 0, 1, 2, 3
   * - 2
     - 37.260 to 53.980
     - west (R0, MX)
     - bank 0 words 4, 5, an empty slot, word 6
   * - 3
     - 55.080 to 71.800
     - east
     - bank 1 words 0, 1, 2, 3
   * - 4
     - 90.180 to 106.900
     - west; the decision macros east
     - bank 1 words 4, 5, 6, decision macros 0 and 1
   * - 5
     - 163.944 to 180.664
     - east; the decision macro west
     - bank 2 words 4, 5, an opening at mid-height, word 6, decision
       macro 2
   * - 6
     - 199.044 to 215.764
     - west
     - bank 2 words 0, 1, 2, 3

Each column is filled from the south edge and from the north edge with
1.08 um between macros, so its spare height (6.09 um in a full column) lies
at mid-height, where the clock pins point. There the rows run across the
whole die, 3.9 um high, and carry clock buffers and spare groups. Columns 2
and 3 stand back to back 1.1 um apart, a gap that is blocked.

Channels and band
~~~~~~~~~~~~~~~~~

The three channels are 18.380 um between the macros (bank 0 from 18.880 to
37.260 um, bank 1 from 71.800 to 90.180 um, bank 2 from 180.664 to
199.044 um). With the 1.08 um halos each keeps rows of 16.200 um, over the
14 um that a row needs for its taps. The band runs from 106.900 to
163.944 um, 57.0 um against release 1.0's 46.4 um.

In each channel the bank's logic (its bus register, flops and read mux)
stands in a box from 164.70 to 183.87 um, centred at mid-height, and its
record reader in a box above it to about 203.3 um. The rest of the channel
takes only the spare groups and the buffers that later steps leave on a
macro. The farthest read data pin of each mux (``make tall-mux-reach``):

.. list-table::
   :header-rows: 1

   * - mux
     - straight line (um)
     - routed wire (um)
   * - bank 0
     - 181.2
     - 206.5
   * - bank 1
     - 181.6
     - 206.1
   * - bank 2
     - 180.2
     - 202.5
   * - decision store
     - 73.2
     - 73.7

With the bank's mux free along the channel it was 217 um and 263 um of wire
(run r34).

The register file stands in a region of 28.5 x 15.7 um at the band's west
edge about mid-height, the capture and its FIFO in a region across the band
at its south end, by the receive pins.

Crossings on M6
~~~~~~~~~~~~~~~

A wire crosses a column east to west on M6 alone. The M6 straps leave 4,606
free tracks over the core height. The global route of the trial tree gives
the nets that cross each column on M6:

.. list-table::
   :header-rows: 1

   * - column
     - nets crossing
     - share of the free tracks
   * - 1
     - 31
     - 0.7%
   * - 2
     - 44
     - 1.0%
   * - 3
     - 82
     - 1.8%
   * - 4
     - 171
     - 3.7%
   * - 5
     - 81
     - 1.8%
   * - 6
     - 8
     - 0.2%

The global route has no overflow. Its tightest spot, 117% of what detailed
routing can fill, is at the west edge of column 4 by mid-height, where bank
1's macro pins meet the rows of its boxes. Detailed routing ended with no
violation.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - group
     - edge and span (um)
     - layer
   * - receive (15)
     - south, 108.972 to 123.756 at 1.056 um, from the die's centre line
     - M5, 0.168 um deep
   * - decoder (22)
     - north, 108.972 to 131.148 at 1.056 um
     - M5, 0.168 um deep
   * - AHB and ``irq`` (96)
     - west, within 119.3 to 229.3
     - M4
   * - ``core_clk``
     - east, at mid-height (173.9)
     - M4
   * - scan inputs, ``scan_clk``, ``scan_en``
     - east, within 142.8 to 172.8
     - M4
   * - scan outputs, ``core_rst_n``, ``test_mode``
     - east, within 175.8 to 205.8
     - M4

The receive and decoder pins reach 0.168 um into the die so that a parent's
via stack from above finds an M8 track inside the pin: the die's height is
0.01 um over a whole M8 pitch, and a 0.084 um pin on the north edge held only
the track at the edge (run r34).

Clock roots and keep-outs
~~~~~~~~~~~~~~~~~~~~~~~~~

The core mux and root gate stand on the band's centre line at mid-height
(135.4 um, 171.2 and 174.2 um), the receive mux and root gate at the band's
south end by ``rx_clk`` (116.3 um), and the AHB mux at the band's west edge
level with ``hclk`` (119.6 um). Keep-outs are release 1.0's: 2.16 um die
margins, 1.08 um macro halos, and the power grid's 0.54 um halo. The back to
back gap of columns 2 and 3 is blocked.

Spare cells
~~~~~~~~~~~

81 groups of revision B's kind (891 cells with their tie cells) stand on a
30 um grid laid over every row area: the band, the three channels and the
mid-height rows. Every row lies within 19.75 um of a group. The groups in the
channels join the channels' regions.

Power grid and IR
~~~~~~~~~~~~~~~~~

The grid is release 1.0's by layer, width and pitch (Power grid, above), and
its M7 straps, the block's supply pins, now run the long way. The IR limit
and the macro currents are release 1.0's (IR budget, above). The sign-off
measured 0.43% on VDD and 0.51% on VSS (3.55 mV) with every macro active
(estimates, run r36), which leaves 2.49% of the 3% limit to the SoC's grid.
