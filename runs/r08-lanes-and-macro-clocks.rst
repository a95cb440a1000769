r08: matched rx lanes, far macros fed a level up, ECO stage
===========================================================

We first rebuilt the committed flow of d91ec26 from a clean build folder on a
new machine (r07). It gave r06's figures exactly: core_clk insertion 363.6 ps
at SS on placement wires, hold +4.5 ps at FF. Four macros of record bank 2 at
the south-east were the late sinks.

Macro clocks
------------

The bank 2 macros lie more than 100 um from every core_clk leaf net, since
no registers sit in that corner. Each hung on a BUFx12 beside the macro, fed
from the nearest leaf net at 288 ps, so the long wire loaded a net of ten
leaf buffers (65 ps slew) and the driver took 70 ps::

    288.6 ps  clkbuf_5_7__f__2502_/Y (BUFx8)       fanout 10, 41.6 fF
    358.8 ps  sram_clock_21/Y (BUFx12)             1 load, 25.9 fF
    363.6 ps  ...g_bank[2].u_bank.g_macro[3]...clk

Two placements of that driver were tried on the cts stage alone: beside the
leaf net's nearest pin (393.0 ps, since the driver then carried the long wire
into the macro's large clock pin) and halfway (366.0 ps). A driver at each end
of the wire gave 366.0 ps too. What worked was feeding a far macro (over
40 um from every leaf net) from the net one level up, at about 250 ps, through
a driver beside that net and one beside the macro: 335.6 ps on placement
wires and 325.3 ps on extracted wires.

Receive lanes
-------------

The lanes reached the capture flops about 180 ps before the rx clock at SS
(26 ps of port buffer against 209 ps of pin, mux, root gate and tree). The
cts stage now measures each lane's data minus clock at SS with the lanes'
input delays set to zero, puts a chain of BUFx4 SLVT cells (24 ps each) on
every lane, and corrects each lane by whole cells. At the cts stage all lanes
came within 10 ps. After routing, lanes 4 and 8 were 37 ps early and the
lanes spread over 58.2 ps at SS, which the final check failed:
their falling-edge capture flops had been placed 64 um east of their
rising-edge twins, and the chains were sized for the average of the two. The
place stage now puts each falling-edge capture flop beside its twin, and all
lanes got eight cells.

ECO
---

On the routed database with extracted wires, hold at SS was -3.9 ps under
the flow constraints. The new eco stage mended it with hold cells on four
nets and routed them again with no router violation.

.. list-table::
   :header-rows: 1

   * - figure
     - r07 (d91ec26)
     - r08
     - limit
   * - core_clk insertion at SS
     - 363.6 ps (placement wires), 332.3 ps (extracted)
     - 335.6 ps (placement wires), 325.3 ps (extracted)
     - 350 ps
   * - core_clk skew, SS and FF
     - 61.9 ps at SS (placement wires), 54.9 and 48.4 ps (extracted)
     - 41.8 and 30.1 ps (extracted)
     - 80 ps
   * - lane data minus clock, SS and FF
     - -177.7 and -107.7 ps at worst (extracted)
     - within 34.5 and 12.1 ps
     - 50 ps
   * - spread between lanes, SS and FF
     - 27.8 and 15.0 ps (extracted)
     - 4.8 and 3.5 ps (58.2 ps at SS before the flops were paired)
     - 40 ps
   * - hold at FF, flow timing on extracted wires
     - +4.5 ps
     - +4.8 ps after the ECO
     - 0
   * - cells
     - 47,299
     - 47,508
     - about 50,000
   * - SLVT share
     - 1.1%
     - 1.3%
     - 28%

The extracted figures of r07 were taken afterwards, by the final checks of
d0a383a on a second clean build of d91ec26. They show that the insertion miss
of r06 and r07 rested on the placement estimate of the clock wires: on
extracted wires the old tree met the limit too, by 17.7 ps.

The figures of r08 come from ``make gds check-final`` on the working tree
that became commits 17d2be5 and d0a383a. A clean build of d0a383a (r09) gave
the same figures.
