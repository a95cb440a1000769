r31: metal fix B1 on revision B, the edit, the scratch route and sign-off
=========================================================================

Metal fix B1 (``make eco2``, ``flow/eco2.mk``) changes revision B's final
layout of run r29 (final DEF sha256 36fb0ab0, rebuilt byte for byte and
checked by the rule) in metal alone. A CMD read answers OKAY with 0, and ID
reads 0x4D524302. The reference netlist is the synthesis of the copy with
``eco/eco2.patch``. The layout was judged four times by ``make signoff-eco2
SIGNOFF_FLAGS=--record``, the whole sign-off of ``mrc-eco2`` beside the
project's own checks. The fourth, at commit 3a57194 (final DEF sha256
f02f8e69), ended SIGNOFF PASS with every own check passed. All runs used
8 threads.

Netlist edit
------------

The edit is written as next-state equations. With m = response_ready &
take & sel_cmd & address_ok & ~hwrite, the error flop takes error_D & ~m and
the ready flop takes ready_D | m. ``hrdata[1]`` takes hrdata1_D | (hrdata0_D
& W0) and ``hrdata[0]`` takes hrdata0_D & ~W0, ahead of their output
buffers, where W0 is the decode of data_word = 0. ``scripts/eco2_edit.py``
finds the nets to reuse by their function: it evaluates revision B's final
netlist over 4,096 random values of the ports and register outputs, three
times with different seeds and biases, and keeps the nets whose values equal
a decode written from the register file's port and register names. Each
decode had one net. The dry run (``make eco2-dry-run``) gave:

.. list-table::
   :header-rows: 1

   * - term
     - net in r29
     - layers in r29's DEF
   * - sel_cmd
     - ``u_regs._1068_``
     - M1 to M3
   * - ~address_ok
     - ``u_regs._1079_``
     - M1 to M7
   * - hwrite, after its input buffer
     - ``net5394``
     - M1 to M7
   * - ~(response_ready & take)
     - ``u_regs._0773_``
     - M1 to M7
   * - data_word = 0
     - ``_2591_``
     - M1 to M7
   * - error_D (after its hold buffer), ready_D
     - ``net6603``, ``u_regs._1083_``
     - M1 to M3
   * - hrdata0_D, hrdata1_D
     - ``net5438``, ``net5449``
     - M1 to M6

The 12 spare cells come from the groups nearest each site. g27 lies 8.4 um
from the response flops and gives NOR2 ``nor0`` (aok & ~hwrite), NAND2
``nand0``, NOR2 ``nor1`` (m), INV ``inv0`` (~error_D), BUFx2 ``buf0``,
AOI22 ``aoi0`` with paired inputs as a NOR2 (error_next) and INV ``inv1``
(ready_next). g42, 16.3 um away, gives NOR2 ``nor0`` (~ready_next). g32,
15.9 um from the ``hrdata`` output buffers, gives INV ``inv0``, NOR2
``nor0`` (data0_next), AOI22 ``aoi0`` and INV ``inv1`` (data1_next). Each
used input was lifted from its group's tie net. ``flow/eco2.tcl`` names the
12, and the edit stops if its pick differs.

Routing
-------

Of the 24 changed nets, 11 are new, 10 gain pins (``net6603`` and
``u_regs._1083_`` also lose their flop's D pin, and ``net5438`` and
``net5449`` their output buffer) and the three tie nets of g27, g32 and g42
only lose pins. Each moved pin's wiring was cut back from the pin to the
nearest branch, kept pin, held layer or segment of 0.3 um or more. The cuts
removed 4 elements (M2, V2, M3) on each D net, 6 (M1 to M4, V1 to V3) on
each ``hrdata`` net and the V1 drop of each lifted spare input. No cut
reached M5 or above.

The changed nets were routed in a scratch DEF in which every other net was
held as special wiring, on M1 to M4 only (``flow/eco2_route.tcl``). A net
that gains pins is held too, less one of its own M2 to M4 segments near the
new pins, over which a block pin is drawn, and its new pins are routed as a
branch net to that pin. ``splice.rpt`` lists each net's kept and added
wiring, all added wiring is on M1 to M4 and V1 to V3, and the router left
1 violation on the routed nets, a corner spacing between the anchor segment
of ``u_regs._0773_`` and ``_2471_`` that both drew in r29 already.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - what it tried
     - what it showed
     - what it decided
   * - s1
     - one spare output added to ``u_regs._1068_``, every other net held
     - the router kept the net's 15 elements and added 12
     - a held scratch layout serves
   * - s2
     - every changed net routed with its wiring in the scratch layout
     - nets with wiring on M5 to M7 were routed again whole on M1 to M4:
       ``net5438`` lost all 20 elements and got a 67 um M1 wire, and 2,005
       router violations touched the routed nets
     - branch nets to block pins on the held nets' own segments
   * - s3
     - branches; the fix as first written
     - hold at FF 9.70 ps from ``hwrite`` to ``u_regs.response_error``: the
       new read term reached the flop ahead of its old hold buffer
       (``hold6618``)
     - the spare BUFx2 of g27 on the read term into the error flop (29.6 ps
       after)
   * - s4
     - data0_next from the complement of W0 (``_2836_``)
     - a 79 um M3 branch from the data-word decode to g32
     - data0_next as NOR2 of ~hrdata0_D and W0, on ``_2591_`` alone: 24 nets
       in place of 25
   * - sign-off 1
     - the layout of s4
     - the abstract's pins came in another order (the DEF reader's), and
       ``compare_lef.py`` failed
     - the final DEF lists the block pins in revision B's database order
   * - sign-off 2
     - the same, with the pin order
     - routing: ``Min_Area/M2`` on ``net5438`` and ``net5449`` (an M2 patch
       left beside the cut via, since vias were taken as points);
       parasitics: ``net5394`` and ``net5438`` partial (a branch landed
       inside its anchor segment, and the extractor joins wires only at
       their ends); idle ratio: the locked bench failed on the fix's ID;
       spare rule: no list of excluded flops in the fix's folder
     - vias with their metal in the cut, the cut stops at long segments, the
       anchor segment split where the branch lands, the idle runs take the
       patched copy's bench (``IDLE_SOURCES``), revision B's list of
       excluded flops copied
   * - sign-off 3
     - the same, with those fixes
     - parasitics: ``net5394`` and ``u_regs._0773_`` partial. The router's
       copies of the anchor segment, kept beside the split pieces, close
       loops that the extractor cannot order. Every other check and own
       check passed
     - the copies are dropped, and ``flow/eco2_final.tcl`` fails on any
       partial parasitics
   * - sign-off 4
     - the same
     - SIGNOFF PASS, every own check passed
     - the layout of release 1.4

Sign-off
--------

``make signoff-eco2 SIGNOFF_FLAGS=--record`` at commit 3a57194 ended
SIGNOFF PASS with 29 checks passed and wrote the configuration's 14 rows of
``runs/signoff.csv``, so its record check was not compared. The frozen
table's 12 items (base_layers, ports, pins, pin_order, outline, clock_tree,
M5 to M7 and V4 to V6) passed with 0 changes, and equiv (6 of 6) and rtl
(7 of 7) passed on the resynthesized patched copy. Excerpts are in
``runs/signoff-r31/``::

    PASS  frozen       12 of 12 items passed, 307 s
    PASS  equiv        6 of 6 items passed, 359 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS mrc-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    compare_lef: build/eco2/views/mrc.lef equals build/eco1/views/mrc.lef
    floorplan spares: pass: 49 groups of 539 cells (1.1 % of 50169 cells), fixed on free row sites, inputs on tie nets and outputs open but for 12 used by a metal fix, every row within 18.09 um of a group

The new paths' worst slacks (``make eco2-paths``, one session for each mode
and corner on the views' SPEF)::

    eco2 paths: func at ss, setup 1083.7 ps, u_regs.data_coef_index[0]$_DFFE_PP_/QN to hrdata[1]
    eco2 paths: func at ff, hold 37.9 ps, hwrite to u_regs.response_error$_SDFF_PP0_/D
    eco2 paths: shift at ss, setup 7081.6 ps, u_regs.data_coef_index[0]$_DFFE_PP_/QN to hrdata[1]
    eco2 paths: shift at ff, hold 27.5 ps, hwrite to u_regs.response_error$_SDFF_PP0_/D

.. list-table::
   :header-rows: 1

   * - figure
     - limit or goal
     - revision B (r29)
     - metal fix B1 (r31)
   * - setup at SS, func; shift
     - +10 ps (goals)
     - +15.1; +665.0 ps
     - +15.1; +665.0 ps
   * - hold at FF, func and shift
     - +10 ps (goals)
     - +11.6 ps
     - +11.6 ps
   * - cells added, removed, moved, resized
     - 0 (goals)
     - not judged
     - 0, 0, 0, 0
   * - nets rerouted
     - 100 (goal)
     - not judged
     - 24
   * - core_clk insertion, skew at SS
     - 350, 80 ps
     - 322.3, 43.1 ps
     - 322.3, 43.1 ps
   * - skew at FF
     - 80 ps
     - 29.2 ps
     - 29.2 ps
   * - rx lane offset, spread at SS
     - 50, 40 ps
     - 23.6, 3.8 ps
     - 23.6, 3.8 ps
   * - SLVT share
     - 10%
     - 1.7%
     - 1.7%
   * - hold delay cells
     - 3,200
     - 1,861
     - 1,861
   * - placed cells, cell area
     - 50,000 (about), 7,700 um2
     - 50,169, 7,503.1 um2
     - 50,169, 7,503.1 um2
   * - idle ratio at 0.909 ns (estimate)
     - 15%
     - 3.61%
     - 3.61% (0.5213 and 14.4264 mW)
   * - power at TT, IR drop (estimates)
     - none, 3%
     - 144.9 mW, 0.57%
     - 144.9 mW, 0.57%
   * - scan shift simulation
     - every chain
     - 16 of 16
     - 16 of 16
   * - reset simulation, floorplan and spare rules
     - pass
     - pass
     - pass, 12 spares on the function
   * - LEF against release 1.1's
     - equal
     - equal
     - equal

What was not checked
--------------------

- The router's scratch check reads every branch's landing on its block pin
  as a short with its own net's held copy. Those are left out of its count,
  so the sign-off's routing and DRC checks are the judges of the spliced
  wiring.
- The fix's new paths have over 27 ps of hold and over 1 ns of setup, so no
  hold repair was tried. The worst hold and setup of the block stay on
  revision B's own paths.
- The search for reusable nets is by random simulation only. The sign-off's
  equivalence is the proof that the edit is right.
