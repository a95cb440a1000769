r02: bank strips and an equalizer region
========================================

A global-route estimate of the first placement showed 774 overflowing
tracks at the corners of the two center gaps, where the record banks' read
logic met the pins. Each bank's registers and read mux were then held in a
thin strip along the mouths of that bank's channels, and the same estimate
gave no overflow (13.4% total usage, M6 busiest at 20.2%, the tightest spot
82% beside the south center gap).

We then tried a region that holds the equalizer and the adaptation together,
as the plan suggests for the coefficient fanout. It gained little and broke
the insertion budget:

.. list-table::
   :header-rows: 1

   * - figure
     - without region
     - with region
   * - core_clk WNS at placement
     - +29.8 ps
     - -5.1 ps
   * - core_clk insertion, trial tree
     - 330.4 ps
     - 357.4 ps (limit 350)
   * - core_clk skew, trial tree
     - 50.5 ps
     - 47.4 ps

The region pulled the two units into a block whose far flops sat at the end
of the longest branches. We left it out; the two units place side by side
without it. The overall WNS of this run (-1,021 ps after the tree) came from
the host reset crossing and the AHB response paths that r04 fixed.
