r05: first routed design and the first whole sign-off run
=========================================================

The flow ran from synthesis to a filled, routed database and a GDS, with hold
repair at FF after the tree and again on global routes. The layout came from
the flow as committed in ce6c770 less its last two fixes (the receive region
and the port buffers, below), on the RTL of 2c15628. The sign-off command then
ran in full on it, in both modes at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - cells
     - notes
   * - placement
     - met
     - not run
     - 43,869
     -
   * - tree and hold repair
     - met
     - +10.0 ps (flow margin)
     - 46,670
     - 2,248 hold cells, 1,530 of them on scan inputs
   * - global route and repair
     - met
     - +10.0 ps
     - 47,372
     - overflow 0 after the router's own iterations (6,342 tracks in its
       first pass); 679 more hold cells
   * - detailed route
     - met
     - +0.6 ps on extracted wires
     - 47,372
     - violations 4,185, 769, 250, 81, 28, 0 over the iterations
   * - sign-off, func
     - 0.000 ns at SS, TT and FF
     - +1.0 ps at FF, +6.0 ps at SS
     -
     - 644,092 um of wire, 505,327 vias

The core_clk tree reached its sinks between 299.1 and 346.1 ps at SS (limit
350 ps) with 47.1 ps of skew, by the flow's clock report on placement wires.
The sign-off clock check passed with 34 ps of skew over the registers at port
paths.

Sign-off (full report in ``signoff-r05/summary.txt``)::

    SIGNOFF FAIL mrc (not signed off): 24 passed; failed: rtl, placement, slack, electrical, record
    FAIL  placement    fail legal: check_placement: region placement (11): u_capture.u_fifo._142_, ...
    FAIL  electrical   fail port_buffers: 76 ports meet logic with no buffer or pad between: haddr[0], ...
    FAIL  slack        fail hold/shift/SS: -0.06216 ns, rx_data[6] to u_capture.u_rx_ddr.rise_capture[6]$_DFF_P_/D
    FAIL  rtl          fail registers: 508 of 5922 registers' next states differ from the RTL: u_equalizer.rounded0[0], ...
    ERROR record       runs/signoff.csv has no row for mrc

Figures of the run: power 137.4 mW on the workload (124.1 mW of it the
macros at the specification's 2.5 and 1.5 mW each), static IR drop 0.70%
(4.9 mV), utilization 52.9%, 0 DRC markers beyond the 14 rules that stock
blocks break, SLVT 1.4% of cells. DRC, LVS, gate-level simulation, crossings,
equivalence, power, IR drop, the clock check and every setup item passed.
Power and IR drop rest on the typical-only SRAM views and are estimates.

Causes and what followed:

- **Placement legality.** The receive region at the west edge overlapped
  the west ends of the bank 0 and bank 1 strips. The floorplan now creates
  the region first and starts the strips east of it (ce6c770).
- **Port buffers.** The flow never buffered the ports. ``buffer_ports`` now
  runs before electrical repair (ce6c770). A partial sign-off of a scratch
  build with both fixes passed placement (4 of 4) and electrical (13 of 13),
  with FF hold at +6.3 ps and 47,299 cells. The whole run has not been
  repeated on that layout.
- **Shift-mode hold at the rx lanes.** In mode shift every input is timed
  against scan_clk from its mean arrival with a minimum delay of 0, as the
  limits require, and the rx capture flops sit behind the rx mux, root gate
  and tree, about 50 ps later than the mean. The same lanes have no matched
  delay yet, so in mode func they reach the capture flops about 300 ps ahead
  of their clock, far outside the lane target of 50 ps. The matched delay
  that the lane target needs also covers this hold, so the fix is the lane
  delay stage, which is not built yet.
- **RTL check.** Synthesis and the RTL reader name the bits of
  multi-dimensional register arrays differently (``u_adapt.accumulator``,
  ``copy0``, ``copy1``, ``delta``, ``u_equalizer.window``, the record sums),
  so 1,758 registers found no partner by name, and the registers that they
  feed differed. The equivalence proof pairs registers by behaviour and
  proves the same netlist equal to the RTL. Those arrays are now listed as
  retimed in the sign-off configuration, with that reason.
- **Record.** No run has been recorded into ``runs/signoff.csv`` yet.

Not run: the project's lane skew and idle ratio scripts, which do not exist
yet, and clock insertion at FF by the project's own report.
