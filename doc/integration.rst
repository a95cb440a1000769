Integration notes
=================

``mrc`` is delivered as one flat hard block with its 24 SRAM macros inside.
Its die is 347.27 x 218.70 um. The receive interface is on the west edge, the
AHB port on the north edge, the decoder link on the east edge, and the core
clock, the core reset and the test ports on the south edge. The block uses M1
to M7, and M8 and above are free over it. Release 1.0's sign-off figures come
from run r14, the whole sign-off run on a clean clone of commit ccb8b24, whose
flow built the layout. The block's own figures come from ``make
check-final``, ``make idle-ratio`` and ``make views`` on the layout of r14,
and each line names the one it came from.

Release 2.0: derivative T
-------------------------

Release 2.0 is a new layout of release 1.4's function for a second SoC's
tall slot, at release 1.0's constraints (``core_clk`` at 1.0 ns). It does
not drop into the slot of any earlier release. The figures below come from
``make tall-views``, ``make check-final`` and ``make idle-ratio`` on the
layout of run r35, whose views are in ``build/tall/views/``.

- Outline. The die is 217.944 x 348.570 um, 1.599 times as high as wide. The
  block uses M1 to M7, and M8 and above are free over it.
- Pins. Receive (``rx_*``) on the south edge and the decoder link
  (``dec_*``) on the north edge, each on M5 from the die's vertical centre
  line (108.972 um) east at 1.056 um, in a fixed order: ``rx_rst_n``,
  ``rx_data[5:0]``, ``rx_clk``, ``rx_data[11:6]``, ``rx_frame``, and
  ``dec_ready``, ``dec_valid``, ``dec_first``, ``dec_last``,
  ``dec_decision[1:0]``, ``dec_sample[15:0]``. These pins reach 0.168 um
  into the die. AHB (``h*``, ``irq``) on M4 on the west edge within 119.3 to
  229.3 um. Core and test on M4 on the east edge, ``core_clk`` at
  mid-height (173.9 um), the scan inputs, ``scan_clk`` and ``scan_en``
  below it within 142.8 um, and the scan outputs, ``core_rst_n`` and
  ``test_mode`` above it within 205.8 um. The west and east pins stand in
  front of macro columns, so their wires cross the columns on M6. The
  abstract routed in a parent with every pin wired from its edge and, in
  mode above, 41 pins reached from M8 and M9, with no violation in either.
- Clock tree. ``core_clk`` runs 77 um from the pin to its mux and root gate
  on the band's centre line. Insertion is 301.8 ps at SS with the root
  gates, and skew is 54.0 ps at SS and 44.0 ps at FF over 6,871 sinks, the
  24 SRAM clock pins among them (``make check-final``). The SDC's port
  budgets count from ``u_adapt.copy1[0][45]``'s clock pin, whose arrival at
  SS is 282.3 ps late and 241.2 ps early.
- Receive lanes. Data minus ``rx_clk`` at the capture flops is at most
  30.9 ps at SS and 14.3 ps at FF, and the lanes spread by 6.5 and 3.6 ps
  (``make check-final``; each lane's figure is in the hand-off note).
- Scan chains. 16 chains of 486 to 489 cells, 17 lockup latches, stitched
  again after the tree by clock leaf and place (``reports/scan_chains_cts.tsv``
  of the build). The scan shift simulation of the final netlist passed on
  all 16 chains in 1,006 shift cycles.
- Resets. Inside the block the wires from the pins to the synchronizers take
  up to 235.0 ps for ``core_rst_n`` and 136.8 ps for ``rx_rst_n`` at SS
  (model minus block at the pins, parent check). A parent keeps its own part
  of the 1.0 ns bound under 760 ps for ``core_rst_n`` and under 860 ps for
  ``rx_rst_n`` at SS.
- Timing models. Their delay arcs are at nominal delay, so a parent must
  derate the model instance as it derates any cell. With that, every port's
  model reads at most 1.3 ps more slack than the block at SS, TT and FF, and
  up to 21.2 ps less. Every ``hrdata`` bit reads less slack than the block,
  by 11.3 ps or more, so it has no excess. The two reset pins read 84.7 to 235.0 ps more from FF to SS,
  because the model keeps the bound at the pin and loses the wire inside
  (Resets, above).
- Netlist and SPEF. Read back with ``mrc_func.sdc``, 53,665 of 54,530
  drivers are annotated, the rest being outputs of no load (the spare
  cells' among them). The worst setup is +15.8, +140.6 and +170.2 ps and
  the worst hold +30.9, +18.1 and +11.5 ps at SS, TT and FF. With
  ``mrc_shift.sdc`` at SS, setup is +779.2 ps and hold +30.9 ps.
- Power and IR. On the workload at TT the block draws 137.6 mW, of which
  124.1 mW are the SRAMs' (estimate, sign-off r35). The standard cells draw
  13.42 mW on the workload and 0.463 mW idle, an idle ratio of 3.45%
  (estimate). The IR drop is 0.51% per rail (3.55 mV, estimate), which
  leaves the SoC's grid 2.49% of the 3% limit.
- What differs from release 1.4 for a parent. The outline, pin edges, pin
  order and the abstract are new, and so are the timing models, the SPEF
  and the chains. The core period is 1.0 ns, not 0.909 ns, so the decoder
  link and the crossings keep release 1.0's budgets. Function, registers and
  the ID value are release 1.4's.

Release 1.4: metal fix B1
-------------------------

Release 1.4 is revision B changed in metal alone (``make eco2``), and it
drops into the same slot as releases 1.1 to 1.3. Its base layers,
constraints, ports, pins, pin order, outline and 0.909 ns core period are
revision B's. The figures below come from ``make eco2-views``, ``make
check-final`` and ``make idle-ratio`` on the fix's layout of run r31
(commit 3a57194), whose views are in
``build/eco2/views/``. What differs from release 1.3 for a parent:

- Register map. ID reads 0x4D524302. Its low byte is the register file's fix
  level, 0x02 from release 1.4 and 0x01 before. A read of CMD (0x004) with
  ``hsize`` 2 gives OKAY with 0 and no wait state, where release 1.3 gave
  ERROR, so a debug port that reads every mapped register in turn now passes
  CMD and reaches STATUS and the registers after it. A CMD read with another
  ``hsize`` or an unaligned address still gives ERROR, and a CMD write
  behaves as before. The interface document gives both registers, and where
  a CMD read meets other requests.
- Layout. No cell is added, removed, moved or resized. Twelve of the 539
  spare cells (in groups g27, g42 and g32, beside the register file's
  response flops and the ``hrdata`` output buffers) now carry the fix, and
  the other 527 keep their inputs tied low and their outputs open. Only M1
  to M4 and V1 to V3 differ from release 1.3, and M5 to M7, V4 to V6 and the
  clock tree are as drawn there.
- Abstract. The LEF abstract of ``make eco2-views`` equals release 1.1's
  byte for byte, as release 1.3's does. The fix's final DEF lists the block
  pins in revision B's database order, which the abstract follows. A parent
  built for release 1.1 therefore takes release 1.4 unchanged at its pins
  and pin windows.
- Timing models. Only arcs whose paths pass the changed nets can move. The
  fix taps the nets of the CMD address decode and of ``address_ok`` (from
  ``haddr`` and ``hsize``), ``hwrite``'s net after its input buffer, and the
  complement of response_ready & take (from ``hsel``, ``hready``,
  ``htrans[1]`` and the flop behind ``hreadyout``). It feeds ``hrdata[1:0]``
  ahead of their output buffers. We therefore expect changes in the
  clock-to-output arcs of ``hrdata``, in the setup and hold checks of the
  address-phase inputs and ``hready``, and at ``hreadyout`` only if the tap
  on the response_ready term reaches its arc. Against release 1.3's models,
  34 of 317 arcs moved by 1 ps or more at SS, on 26 pins: ``haddr[11:0]``, ``hready``, ``hsel``, ``hsize[2:0]``, ``htrans[1]``, ``hwrite``, ``hwdata[0]``, ``hwdata[1]``, ``hwdata[4]``, ``hwdata[5]``, ``hrdata[1:0]`` and ``hrdata[30]`` (by 1.2 ps). The largest change is +92.8 ps on the setup of ``haddr[1]`` (+64.4 ps at TT and +48.3 ps at FF, where 33 arcs on 25 pins moved). The setup checks of four ``hwdata`` bits grew by 68 ps, because the refusal of a CMD write reaches the response flops through the new gates. The clock-to-output of ``hrdata[1]`` grew by 65.5 ps at SS, and the early one of ``hrdata[0]`` fell by 36.8 ps. ``hreadyout`` and ``hresp`` are unchanged (``scripts/compare_liberty.py`` against release 1.3's models).
- Netlist and SPEF. They are the fix's own. Read back with
  ``mrc_func.sdc`` and ``mrc_shift.sdc``, the worst slacks are
  setup 15.0, 162.8 and 174.3 ps and hold 30.9, 17.8 and 11.6 ps at SS, TT and FF in func, and setup 660.1 ps and hold 30.1 ps at SS in shift.
- Scan chains. The fix changes no scan connection, so the chains, their
  order and their lengths are revision B's, and the test program keeps the
  chain report of revision B's build. The scan shift simulation of the
  fix's final netlist with that report gave
  a pass on all 16 chains in 1,006 shift cycles.
- Resets. No reset net is among the changed nets. A parent keeps its own
  part of the 909 ps bound under 640 ps for ``core_rst_n`` and under 720 ps
  for ``rx_rst_n``, as for release 1.3 (run r29).
- Power. On the workload at TT the block draws
  144.9 mW (estimate).
  The standard cells draw
  14.43 mW on the workload and 0.52 mW in idle, an idle ratio of 3.61%
  (estimate). The IR drop is 0.57% per rail (estimate).

Release 1.3: revision B of the grade
------------------------------------

Revision B is the 1.1 GHz grade laid out anew (``make 1g1b``) and drops into
the same slot as releases 1.1 and 1.2. Its function, register map,
constraints, ports, pins, pin order, outline and LEF abstract are release
1.2's, and the abstract is still release 1.1's byte for byte. The figures
below come from ``make 1g1b-views``, ``make check-final`` and ``make
idle-ratio`` on the layout of run r29 (commit 2c68dde), whose views are in
``build/1g1b/views/``. What differs from release 1.2 for a parent:

- Netlist, SPEF and timing models. They are revision B's own. The SPEF is
  OpenROAD's extraction, as the sign-off extracts, where release 1.2's came
  from the router. Read back with ``mrc_func.sdc``, the worst setup is
  +15.0, +162.8 and +174.3 ps and the worst hold +30.9, +17.8 and +11.6 ps at
  SS, TT and FF. With ``mrc_shift.sdc`` at SS, setup is +660.1 ps and hold
  +29.3 ps. Every one of the 317 arcs of each model moved by up to 259 ps
  against release 1.2's (``scripts/compare_liberty.py``). The largest
  change is the ``rx_clk`` minimum period at SS, 640.8 to 899.3 ps, still
  well inside the 1.6 ns period. Over the 122 timed ports the model minus
  the block lies within -5.6 to +40.2 ps for setup and -9.1 to +10.5 ps for
  hold at SS, as close as release 1.2's.
- Resets. The block's own wires from ``core_rst_n`` and ``rx_rst_n`` to
  their synchronizers take up to 262.3 and 159.8 ps at SS (release 1.2:
  249.2 and 180.9 ps). Of the 909 ps bound, a parent must therefore keep
  its own part under 640 ps for ``core_rst_n``, 10 ps less than for release
  1.2, and under 720 ps for ``rx_rst_n`` as before.
- Scan chains. The chains are stitched again after the clock tree, by clock
  leaf and place, so the order inside each chain is new. The ports, the 16
  chains, their domains and edges, the 12 lockup latches and the lengths
  (7,781 flops, 486 or 487 to a chain) are as before, and chains 3, 6, 9,
  12 and 15 again invert. The test program must take the new order from
  the chain report of the build, ``build/1g1b/reports/scan_chains_cts.tsv``,
  which lists every element by position. The scan shift simulation of the
  final netlist passed through all 16 chains.
- Spare cells. 49 groups of 11 cells, named ``spare_*`` (two INVx2, two
  NAND2x1, two NOR2x1, one AOI22x1, one BUFx2, one DFFHQNx1 and two TIELOx1
  tie cells), stand on a 30 um grid over the standard-cell rows. Every input
  is held low by a tie cell and every output is open. They have no function
  and are on no chain, and they are there so that a fault found after mask
  can be fixed in metal alone. A parent sees them only in the netlist and
  the GDS.
- Power. On the workload at TT the block draws 144.9 mW (estimate, r29),
  and the standard cells 14.43 mW on the workload and 0.521 mW idle, an
  idle ratio of 3.61% (estimate). The IR drop is 0.57% (estimate).

Scan chains of revision B
~~~~~~~~~~~~~~~~~~~~~~~~~

The table is written by ``scripts/chain_table.py`` from the chain report of
run r29. ``scan_out`` gives a chain's bits as shifted in or inverted.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - lockup latches
     - scan_out
     - domains in order
     - first and last flop
   * - 0
     - 486
     - 1
     - as shifted in
     - rx_clk rise, core_clk rise
     - ``u_capture.u_rx_ddr.rise_capture[4]$_DFF_P_``, ``u_record_store.g_bank[0].u_bank.select_at_macro[1]$_DFFE_PP_``
   * - 1
     - 486
     - 1
     - as shifted in
     - rx_clk rise, core_clk rise
     - ``u_capture.u_fifo.storage[163]$_DFF_P_``, ``u_aligner.sad0[287]$_DFF_P_``
   * - 2
     - 486
     - 1
     - as shifted in
     - rx_clk fall, rx_clk rise, core_clk rise
     - ``u_capture.u_rx_ddr.fall_capture[10]$_DFF_N_``, ``u_aligner.sad0[270]$_DFF_P_``
   * - 3
     - 487
     - 0
     - inverted
     - rx_clk fall, core_clk rise
     - ``u_capture.u_rx_ddr.fall_capture[7]$_DFF_N_``, ``u_record_store.g_bank[0].u_bank.macro_wdata[102]$_DFF_P_``
   * - 4
     - 486
     - 1
     - as shifted in
     - rx_clk fall, hclk rise, core_clk rise
     - ``u_capture.u_rx_ddr.fall_capture[5]$_DFF_N_``, ``u_aligner.sad2[84]$_DFF_P_``
   * - 5
     - 486
     - 1
     - as shifted in
     - rx_clk fall, hclk rise, core_clk rise
     - ``u_capture.u_rx_ddr.fall_capture[0]$_DFF_N_``, ``u_aligner.sad2[249]$_DFF_P_``
   * - 6
     - 487
     - 1
     - inverted
     - rx_clk fall, hclk rise, core_clk rise
     - ``u_capture.u_rx_ddr.fall_capture[6]$_DFF_N_``, ``u_record_store.g_bank[2].u_bank.macro_wdata[115]$_DFF_P_``
   * - 7
     - 486
     - 1
     - as shifted in
     - hclk rise, core_clk rise
     - ``coef_init[138]$_SDFF_PP0_``, ``u_aligner.window2[101]$_DFF_P_``
   * - 8
     - 486
     - 1
     - as shifted in
     - hclk rise, core_clk rise
     - ``coef_init[146]$_SDFF_PP0_``, ``u_equalizer.window[0][58]$_DFF_P_``
   * - 9
     - 487
     - 1
     - inverted
     - hclk rise, core_clk rise
     - ``coef_init[100]$_SDFF_PP0_``, ``u_equalizer.record_sum1[44]$_DFF_P_``
   * - 10
     - 486
     - 1
     - as shifted in
     - hclk rise, core_clk rise
     - ``coef_init[33]$_SDFF_PP0_``, ``u_adapt.copy0[0][92]$_DFF_P_``
   * - 11
     - 486
     - 1
     - as shifted in
     - hclk rise, core_clk rise
     - ``coef_init[27]$_SDFF_PP0_``, ``u_record_store.g_bank[2].u_bank.select_at_macro[5]$_DFFE_PP_``
   * - 12
     - 487
     - 1
     - inverted
     - hclk rise, core_clk rise
     - ``coef_init[470]$_SDFF_PP0_``, ``u_adapt.accumulator[2][27]$_DFF_P_``
   * - 13
     - 486
     - 0
     - as shifted in
     - core_clk rise
     - ``u_record_store.g_bank[2].u_bank.macro_ce[0]$_DFF_P_``, ``u_output.g_entry[6].previous_value[1]$_DFF_P_``
   * - 14
     - 486
     - 0
     - as shifted in
     - core_clk rise
     - ``u_record_store.g_bank[2].u_bank.select_at_macro[1]$_DFFE_PP_``, ``u_output.dec_sample[8]$_DFFE_PP_``
   * - 15
     - 487
     - 0
     - inverted
     - core_clk rise
     - ``u_record_store.g_bank[2].u_bank.read_data[26]$_DFF_P_``, ``u_decision_store.read_state[0]$_DFFE_PP_``

Release 1.2: the 1.1 GHz grade
------------------------------

Release 1.2 is release 1.1's block with ``core_clk`` at 0.909 ns, for an SoC
whose clock unit runs at 1.1 GHz. It drops into release 1.1's slot: the
function, the register map, the ports, the pins, their order, the outline
and the abstract are release 1.1's. The layout inside is new (``make 1g1``),
so the netlist, the timing models, the SPEF, the SDC's reference pins and
the scan chains are the grade's own. The figures below come from ``make
1g1-views``, ``make check-final`` and ``make idle-ratio`` on the grade's
layout of run r20 (commit 0cf2375), whose views are in
``build/1g1/views/``. The sign-off run r20 ended SIGNOFF OPEN on the
locked testbench alone. Its root-gate checks were corrected in run r22, and
the release run r25 signed the grade off.

- Period and bounds. The SDC of both modes (``mrc_func.sdc`` and
  ``mrc_shift.sdc`` of ``make 1g1-views``, written from
  ``constraints/mrc_1g1_*.sdc``) gives ``core_clk`` a period of 909 ps and
  bounds every crossing, in all four directions, and both asynchronous
  resets at 909 ps. The other clocks, uncertainties, derates, drivers, loads
  and port budgets in ns are release 1.1's.
- Decoder link. Its 400 ps input and 450 ps output delays are unchanged, so
  the block keeps 509 ps for an input path and 459 ps for an output path
  (specification, The 1.1 GHz grade). The parent's timing of the link does
  not change.
- Resets. The block's own wires from ``core_rst_n`` and ``rx_rst_n`` to
  their synchronizers take up to 249.2 and 180.9 ps at SS (the model's slack
  minus the block's at those pins, parent check of ``make 1g1-views``). A
  parent must keep its own part of the 909 ps bound under 650 ps at SS for
  ``core_rst_n`` and under 720 ps for ``rx_rst_n``. Release 1.1's figure of
  800 ps was 91 ps more, and it was itself looser than its own measurement
  (268.5 ps inside at SS, so 731 ps).
- Abstract. The LEF of ``make 1g1-views`` equals release 1.1's byte for byte
  (``scripts/compare_lef.py``, which fails the target on any difference).
  The router kept release 1.1's open pin windows free of other nets with
  routing obstructions, and the abstract writer opens no window that release
  1.1's keeps closed. At 18 windows the grade's metal would have allowed
  more than release 1.1's abstract gives (listed in the abstract's log), and
  those stay closed. The GDS is 347.274 x 218.700 um with 40 layers, and the
  parent routes of the abstract ended with 0 routing violations and 0 wiring
  faults in all three modes.
- SDC reference pins. The port budgets count from one register clock pin
  near the mean arrival, and the grade's tree puts that mean earlier than
  release 1.1's by about 30 ps for ``core_clk`` at SS. A parent that
  balanced its tree to release 1.1's arrivals must take these.
- Netlist and SPEF. Read back with ``mrc_func.sdc``, 61,026 of 61,105
  drivers are annotated. The worst setup is +15.1, +152.4 and +171.1 ps and
  the worst hold +35.7, +24.0 and +15.3 ps at SS, TT and FF. With
  ``mrc_shift.sdc`` at SS, setup is +666.2 ps and hold +35.6 ps.
- Power. On the workload at TT with ``core_clk`` at 0.909 ns the block draws
  145.0 mW, of which 130.4 mW are the SRAMs' at the specification's figures
  (estimate, sign-off r20); release 1.1 drew 137.3 mW. The standard cells
  draw 14.65 mW on the workload and 0.528 mW idle, an idle ratio of 3.61%
  (estimate). The IR drop is 0.59% (estimate).

.. list-table::
   :header-rows: 1

   * - clock, release 1.2
     - SS late, early (ps)
     - TT late, early (ps)
     - FF late, early (ps)
   * - ``hclk``
     - 190.7, 162.6
     - 143.9, 125.5
     - 118.8, 103.9
   * - ``core_clk``
     - 271.8, 232.6
     - 206.8, 175.7
     - 169.5, 145.3

Timing models of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each corner's model was compared with release 1.1's by
``scripts/compare_liberty.py``. Both have the same 170 pins and 317 arcs,
and every arc moved, as expected of a new layout. The largest changes are
on the decoder outputs and the scan outputs, whose clock-to-output became up
to 152 ps shorter at SS (``scan_out[11]``, 642.7 to 490.5 ps), and on the
AHB setup checks, up to 113 ps longer at SS (``hwdata[1]``, 339.8 to
452.9 ps) against a 4 ns period. The model's ``core_clk`` minimum period is
894 ps at SS (988 ps in release 1.1), 638 ps at TT and 501 ps at FF.

The parent check finds the grade's models as close to the block as release
1.1's. Over the 122 timed ports, with the reset pins left out, the model
minus the block lies between -3.4 and +41.3 ps for setup and -10.6 and
+9.2 ps for hold at SS, and within -0.3 to +25.3 ps and -9.0 to +6.1 ps at
TT and -0.3 to +18.5 ps and -8.5 to +4.5 ps at FF. The largest optimism is
again at ``hrdata`` and the only pessimism beyond a few ps at ``hresetn``.

Scan chains of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade's flow stitched its own 16 chains by location: 7,781 flops, 486
or 487 flops to a chain, and 12 lockup latches. Chains 3, 6, 9, 12 and 15
hold an odd count and invert, the others do not. The test program must take
the grade's chains, which share nothing with release 1.1's but their ports.
The scan shift simulation of the grade's final netlist passed through all
16 chains.

Release 1.1
-----------

Release 1.1 adds one read-only register, CHANGES, by a functional ECO on the
routed database of release 1.0. Ports, the other registers, the beats,
throughput, interrupts and the root gates stay as in release 1.0, and so do
the abstract and the outline. A parent takes the new netlist, timing models,
SPEF and SDC, and the test program takes the new chain lengths. The release
1.1 figures below come from ``make eco1-views`` on the ECO 1 working build
(the layout of run r16, commit 449da9b), which writes its views into
``build/eco1/views/``. Every other figure in these notes is release 1.0's and
names its run.

- Register map. CHANGES is at 0x02C, read-only, with reset value 0. A read of
  0x02C gave ERROR in release 1.0 and gives OKAY in release 1.1, and a write
  gives ERROR in both. Every other address answers as in release 1.0. The
  register is described in the interface document, Decision changes.
- Abstract and outline. The LEF abstract of ``make eco1-views`` is byte for
  byte that of ``make views`` on the layout of r14 (compared with ``cmp``), so
  the 170 signal pins, the M7 straps and the routing blockage are unchanged.
  The GDS is still 347.274 x 218.700 um with 40 layers, and the three routing
  modes of the parent check again ended with 0 routing violations and 0
  wiring faults.
- SDC. ``mrc_func.sdc`` and ``mrc_shift.sdc`` differ from release 1.0's only
  in the register clock pins named as references, so every port budget keeps
  its value. The reference arrivals moved by at most 0.5 ps and are given
  below.
- Netlist and SPEF. Read back with ``mrc_func.sdc``, 57,685 of 57,765 drivers
  are annotated. The worst setup is +11.7, +158.5 and +171.3 ps and the worst
  hold +35.7, +22.8 and +16.0 ps at SS, TT and FF. With ``mrc_shift.sdc`` at
  SS, setup is +788.1 ps and hold +35.6 ps.

.. list-table::
   :header-rows: 1

   * - clock, release 1.1
     - SS late, early (ps)
     - TT late, early (ps)
     - FF late, early (ps)
   * - ``hclk``
     - 184.5, 156.6
     - 138.7, 118.0
     - 113.2, 96.5
   * - ``core_clk``
     - 302.5, 258.8
     - 227.3, 197.2
     - 186.4, 162.2

Timing models
~~~~~~~~~~~~~

We compared each corner's timing model of release 1.0 (``make views`` on the
layout of r14, ``build/mrc/views``) with that of the ECO 1 working build
(``build/eco1/views``) using ``scripts/compare_liberty.py``. It pairs the
timing arcs by pin, related pin and timing type, reads both tables at the
breakpoints of either, since the model writer picks its own load breakpoints
in each model, and stops if the pin sets or the arcs differ. Both models have
the same 170 pins and 317 arcs at each corner.

.. list-table::
   :header-rows: 1

   * - corner
     - arcs compared
     - arcs moved by 1 ps or more
     - largest change (ps)
     - where
   * - SS
     - 317
     - 121
     - +78.4 (787.8 to 866.2)
     - ``hrdata[1]`` from ``hclk``, late fall
   * - TT
     - 317
     - 107
     - +55.5 (679.5 to 735.1)
     - ``hrdata[1]`` from ``hclk``, late fall
   * - FF
     - 317
     - 97
     - +41.9 (432.4 to 474.3)
     - ``hrdata[1]`` from ``hclk``, late fall

The read data arcs moved most, because the read multiplexer now holds
CHANGES and the address decoder its address. At SS the largest change of each
``hrdata`` bit lies between -32.4 and +78.4 ps, so some bits became faster.
The setup and hold checks of the other AHB inputs moved by up to 15.0 ps
(``haddr[2]``), the decoder link by up to 3.3 ps and the clock insertions by
up to 1.1 ps. The model's ``hclk`` minimum period grew from 803.0 to 838.1 ps
at SS, far inside the 4 ns period. The lanes, ``rx_clk`` and ``rx_rst_n``
did not move, and ``core_rst_n`` moved by less than 0.1 ps.

The parent check finds the models as close to the block as in release 1.0.
The differences are the model's slack minus the block's over the 122 timed
ports, with the reset pins left out.

.. list-table::
   :header-rows: 1

   * - corner, check
     - worst slack block and model, 1.0 (ps)
     - worst slack block and model, 1.1 (ps)
     - model minus block, 1.0 (ps)
     - model minus block, 1.1 (ps)
   * - SS, setup
     - 58.6, 57.6
     - 61.5, 60.6
     - -1.0 to +34.3
     - -1.0 to +34.5
   * - SS, hold
     - 69.0, 69.6
     - 68.7, 69.4
     - -0.8 to +5.2
     - -0.8 to +5.9
   * - TT, setup
     - 158.5, 158.5
     - 158.5, 158.5
     - -1.0 to +23.6
     - -1.0 to +23.5
   * - TT, hold
     - 43.4, 44.0
     - 43.6, 43.8
     - -0.5 to +3.7
     - -0.5 to +3.9
   * - FF, setup
     - 171.3, 171.3
     - 171.3, 171.3
     - -0.9 to +17.7
     - -0.9 to +17.5
   * - FF, hold
     - 26.9, 27.5
     - 27.1, 27.7
     - -1.5 to +3.3
     - -0.1 to +3.3

The reset pins read the same excess slack as in release 1.0, and no minimum
period check of a model is missed at any corner.

Scan chains
~~~~~~~~~~~

The ECO added 116 scan flops (82 in the output unit, 16 each in the register
file and the sequencer, 2 in the adaptation), each placed in a chain among
flops of its own clock domain. Every release 1.0 flop keeps its chain and its
place in it, and the 9 lockup latches stay. A chain's shift length equals its
flop count in both releases. Chains 12 and 13 now hold an even count, so they
no longer invert. The test program must take the new lengths, and the scan
shift simulation of the ECO 1 working build passed through all 16 chains.

.. list-table::
   :header-rows: 1

   * - chain
     - flops, 1.0
     - flops, 1.1
   * - 0
     - 479
     - 479
   * - 1
     - 479
     - 479
   * - 2
     - 479
     - 479
   * - 3
     - 479
     - 479
   * - 4
     - 479
     - 479
   * - 5
     - 479
     - 479
   * - 6
     - 479
     - 479
   * - 7
     - 479
     - 507
   * - 8
     - 479
     - 497
   * - 9
     - 479
     - 479
   * - 10
     - 479
     - 481
   * - 11
     - 479
     - 483
   * - 12
     - 479
     - 504
   * - 13
     - 479
     - 500
   * - 14
     - 479
     - 497
   * - 15
     - 480
     - 480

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
     - y 90.64 to 124.62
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

Neighbouring pins stand at least 0.096 um apart, every second track. The
spans run between pin centres in the abstract of ``make views`` on the layout
of r14. Each port's direction and clock are listed in the interface document
(the interface document, Ports).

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
the capture flops stays within 50 ps at SS and FF (27.2 and 11.3 ps, ``make
check-final`` on the layout of r14). The lane budget starts at the block's
pins.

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
clock pin near the mean as the reference. Its arrival is below, from the
parent check of ``make views`` on the layout of r14. A parent that times the
block from its models adds the late arrival to an input's maximum delay and
the early one to its minimum, and subtracts the early arrival from an
output's maximum delay and the late one from its minimum.

.. list-table::
   :header-rows: 1

   * - clock
     - SS late, early (ps)
     - TT late, early (ps)
     - FF late, early (ps)
   * - ``hclk``
     - 184.0, 156.2
     - 138.3, 117.7
     - 112.9, 96.2
   * - ``core_clk``
     - 302.2, 258.7
     - 227.5, 196.7
     - 186.5, 161.8

The ``core_clk`` insertion to the latest sink is at most 350 ps at SS (329.1
ps at an SRAM macro's clock pin, ``make check-final`` on the layout of r14).

Power and IR drop
-----------------

VDD and VSS are brought out as vertical M7 straps, 0.544 um wide, one pair
every 10.8 um across the whole block. The SoC connects to them from above
along their length, with vias from M8.

The IR-drop limit is shared between the levels of the hierarchy, because their
drops add. ``mrc`` has no hardened partition below it, so its share is the
whole of its 3% per rail, measured from its M7 pins to every cell and macro
pin. The sign-off command measured 0.38% (2.7 mV) on VDD and 0.64% (4.5 mV)
on VSS (r14), with every M7 strap taken as a source along its length. The
drop of the SoC's grid to those straps comes on top and must fit in what the
chip's own limit leaves.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - total power on the workload, TT
     - 137.2 mW, estimate
     - sign-off, r14
   * - SRAM macros on the workload, TT
     - 124.1 mW, estimate
     - sign-off, r14
   * - SRAM macros on the workload, TT, from their views alone
     - 67.1 mW, estimate
     - ``make idle-ratio`` on the layout of r14
   * - standard cells on the workload, TT
     - 13.12 mW
     - ``make idle-ratio`` on the layout of r14
   * - standard cells in idle, TT
     - 0.499 mW, 3.80% of full load
     - ``make idle-ratio`` on the layout of r14

The SRAM macros have typical views only. Their power in sign-off is that of
their views plus the sign-off settings of 2.5 mW for each of the 21
``fakeram_256x128`` and 1.5 mW for each of the 3 ``fakeram_256x64`` (57.0
mW), so the totals and the IR drop are estimates.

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
  the abstract of the layout of r14, 134 of the 170 pins are open up to M7,
  so that a via stack from M8 can land on them. These are all 96 north pins,
  8 of the 15 west pins, 5 of the 22 east pins and 25 of the 37 south pins.
  The other 36 are open on their own layer only, because the wires of their
  neighbours leave the edge on the layers above. The abstract writer lists
  them in ``build/mrc/logs/views_lef.log``.
- On M7, every VDD and VSS strap is open where it is drawn.
- A sliver between two openings that is narrower than a wire is open too,
  since no block metal can lie there without reaching an opening.

The obstructions carry DESIGNRULEWIDTH at the layer's minimum width, so a
parent router keeps the minimum spacing from them and not the wide-metal
spacing (0.072 um on M4). Cut layers and M8 and above carry no obstruction.

The parent check of ``make views`` places the abstract in a parent die 20 um
larger on each side and routes it in three ways. On the layout of r14 each
mode ended with 0 routing violations and 0 wiring faults.

.. list-table::
   :header-rows: 1

   * - mode
     - what is routed
   * - edge
     - all 170 signal pins, each from a parent pin on its own layer at the
       parent's edge
   * - above
     - 33 pins open to M7 and at least 0.5 um apart, from parent pins on M8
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
the 122 timed ports, from ``make views`` on the layout of r14. The reset pins
are left out of the ranges and given below.

.. list-table::
   :header-rows: 1

   * - corner
     - setup, worst slack block and model (ps)
     - setup, model minus block (ps)
     - hold, worst slack block and model (ps)
     - hold, model minus block (ps)
   * - SS
     - 58.6, 57.6
     - -1.0 to +34.3
     - 69.0, 69.6
     - -0.8 to +5.2
   * - TT
     - 158.5, 158.5
     - -1.0 to +23.6
     - 43.4, 44.0
     - -0.5 to +3.7
   * - FF
     - 171.3, 171.3
     - -0.9 to +17.7
     - 26.9, 27.5
     - -1.5 to +3.3

On the lanes the model is within 0.2 ps of the block. On the decoder link it
is within 6 ps either way, and within 1.0 ps at ``dec_ready``, the port with
the least slack. The larger optimism is at the AHB outputs (``hrdata``), up
to 34.3 ps at SS, where the setup slack is 996.8 ps or more. At the two
asynchronous resets the model keeps only the 1.0 ns bound from the pin to the
block's edge and loses the wire inside, so it reads 160.5 to 268.5 ps too
much slack (``core_rst_n``) and 102.4 to 165.8 ps (``rx_rst_n``) from FF to
SS. Inside the block these wires take about 200 ps at SS, so the SoC should
keep its own part of the bound under 800 ps.

Views read back
---------------

.. list-table::
   :header-rows: 1

   * - view
     - read into
     - result (``make views`` on the layout of r14)
   * - LEF abstract with the kit's technology LEF
     - the router, in a parent, in three routing modes
     - routed clean in each mode, as above. Every pin shape is free of
       obstructions, and the pins equal those of each timing model (170)
   * - timing models
     - the timer, in a parent, one corner a session
     - as in the table above. No minimum period check of a model is missed
       at any corner
   * - netlist with each corner's SPEF and ``mrc_func.sdc``
     - the timer, one corner a session
     - 57,302 of 57,382 drivers annotated. Worst setup +11.7, +158.5 and
       +171.3 ps, worst hold +34.6, +22.0 and +15.7 ps at SS, TT and FF
   * - netlist with the SS SPEF and ``mrc_shift.sdc``
     - the timer
     - setup +788.1 ps, hold +34.4 ps at SS
   * - GDS
     - KLayout
     - top cell ``mrc``, 347.274 x 218.700 um, 40 layers

Not read back: the SPEF into an extraction tool, the GDS into DRC or LVS
beyond what sign-off runs, and the models at corners other than the three.
The shift SDC is read at SS alone, where its reference pins were chosen.

Known weaknesses
----------------

Release 1.4 is the current release for the first SoC's slot, and release
2.0 (derivative T) is a new layout for the second SoC's. Each item names the
release it concerns and the run its figure comes from.

- The thinnest margins of release 1.4 are hold at FF, +11.6 ps in both
  modes, and setup at SS, +15.1 ps in func (sign-off of run r31, repeated by
  the release run r32). They lie on paths of revision B and equal those of
  release 1.3 (run r29). Revision B keeps less over the +10 ps goals than
  the grade of release 1.2, which had +14.1 ps of hold and +17.4 ps of setup
  (run r20), as its hold margins were set from measured gaps.
- In releases 1.0 to 1.2, a parent that timed the netlist with the SPEF of
  the views saw less setup slack at SS than the sign-off. For release 1.0
  that was +11.7 ps against +18.2 ps (layout of run r14). From release 1.3
  the SPEF of the views comes from the same extraction as the sign-off
  (runs r28 and r29). Read back from the views of release 1.4, setup at SS
  is +15.0 ps and hold at FF +11.6 ps (layout of run r31).
- The timing models do not match the block exactly. For release 1.3 (views
  of the layout of run r29), the setup slack of a model minus that of the
  block lies between -5.6 and +40.2 ps at SS over the 122 timed ports. At
  the two reset pins the models keep only the bound from the pin to the
  edge of the block, and they read the wire inside as slack, up to 262.3 ps
  at ``core_rst_n`` and 159.8 ps at ``rx_rst_n`` at SS. The models of
  release 1.4 differ from those of release 1.3 only at the AHB port, by up
  to +92.8 ps on the setup of ``haddr[1]`` at SS (views of the layout of run
  r31). These notes give no comparison of the release 1.4 models with the
  block.
- In all releases the IR figure takes each M7 strap as fed along its
  length. For release 1.4 it is 0.57% on VSS (estimate, run r31). An SoC
  grid that feeds the straps only where its M8 straps cross them drops more,
  and that drop counts against the limit of the chip.
- In all releases, timing through the SRAM macros, the power and the IR
  drop rest on the typical-only views of the macros and are estimates.
  Release 1.4 draws 144.9 mW on the workload at TT (estimate, run r31).
- The timing models of all releases hold mode func only. Shift is timed
  from the netlist, its SPEF and ``mrc_shift.sdc``.
- The rx root gate is the same in all releases, and a fault that holds it
  open shows only in idle power. On the build of r07's flow, before release
  1.0, a copy with the gate held open gave an idle ratio of 4.76%, under the
  15% limit, so no check catches that fault. No later release was measured
  with the gate held open.
- The timing models are written with their delay arcs at nominal delay, as
  run r34 found on derivative T's, and the same script writes every
  release's models, although their notes above took them as derated. The comparisons of releases 1.0 to 1.4 above were taken
  with no derate on the model instance in the parent and were not measured
  again. A parent should derate the model instance as it derates any cell.
  For release 2.0 the comparison was made that way (Release 2.0, above).
- In releases 1.0 to 1.4 the scan flop swap rebuilt every flop outside its
  region, so the receive and bank regions held only their combinational
  cells, and the flops were placed freely (run r33). Their layouts signed
  off as built. Release 2.0 keeps the flops in their regions.
- The thinnest margins of release 2.0 are hold at FF, +11.6 ps in both
  modes, and setup at SS, +15.9 ps in func (sign-off of run r35).
- The port budgets of release 1.2 count from a ``core_clk`` arrival about
  30 ps earlier at SS than that of release 1.1 (views of the layout of run
  r20). A parent balanced to release 1.1 must move its tree for the grade,
  or lose that much on the decoder link. Releases 1.3 and 1.4 have the tree
  of revision B, and their reference arrivals are not given in these notes.

Firmware sequence
-----------------

1. After any reset, wait for STATUS.CORE_READY to be 1, then set IRQ_EN.
   After an rx reset, wait four ``rx_clk`` cycles before writing CAPTURE.
2. With STATUS.BUSY at 0, write CONFIG, ALIGN, TARGET and the COEF registers.
3. For each record (the center read is record 1), write CMD with OP CAPTURE
   and its RECORD, wait for DONE, check CAPTURE_ERR and the OVERRUN bit of
   the record's LEN register, and clear DONE. The records may be captured in
   any order.
4. Write CMD with OP RUN and wait for DONE. The decoder receives
   CONFIG.PASSES + 1 passes. Read OFFSETS, the adapted COEF registers and,
   from release 1.1, CHANGES, and clear DONE. The next RUN starts from those
   coefficients unless they are rewritten.
5. On ABORTED, the command was dropped by a reset. Wait for CORE_READY and
   issue it again. On REFUSED, check BUSY, CORE_READY, the command fields and
   LEN1.

Arming a capture takes at most 12 ``rx_clk`` cycles and 13 core cycles from
the end of the CMD write's data phase (the sizes and margins, Capture FIFO,
gives its steps). Firmware therefore writes CAPTURE at least 100 ns,
and at least 20 ``rx_clk`` cycles, before the sector's frame starts, which
also covers synchronizers that resolve late. A capture armed too late waits
for the next frame.
