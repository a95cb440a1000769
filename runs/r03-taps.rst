r03: choosing TAPS
==================

TAPS, the taps per record, may be 6 to 10 and is set to bring the placed
cell count nearest the 50,000 planned. Both placements used the same flow
and floorplan rules; the RTL outside the equalizer and adaptation was still
changing between the two, so the other units differ by a few hundred cells.

.. list-table::
   :header-rows: 1

   * - figure
     - TAPS 8
     - TAPS 10
   * - synthesized cells
     - 41,579
     - 43,504
   * - equalizer and adaptation cells
     - 13,132
     - 15,323
   * - placed cells
     - 43,354
     - 45,533
   * - core_clk WNS at placement
     - +29.8 ps
     - +16.9 ps
   * - worst core_clk endpoint
     - ``u_equalizer.record_sum0[2][15]``
     - ``u_equalizer.record_sum1[2][15]``

Both counts fall short of 50,000, so we set TAPS = 10, the largest allowed.
The clock tree and hold repair will add to the count; r04 and later runs
record it. Ten taps add one level to each record's product tree, which cost
13 ps at placement and leaves core_clk met.
