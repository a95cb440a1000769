Hand-off note, release 2.0 (derivative T)
=========================================

``mrc`` is the multi-read combining engine of the read channel. Release 2.0
is derivative T, release 1.4's function laid out anew for a second SoC's
tall slot. It is one flat hard block in ASAP7, 217.944 x 348.570 um, with
its 24 SRAM macros inside, ``core_clk`` at 1.0 ns, a forwarded receive clock
of up to 625 MHz and a 250 MHz AHB port. Receive is on the south edge, the
decoder link on the north edge, AHB on the west edge, and the core clock,
core reset and test ports on the east edge. Its views, pins, clocks, resets,
supplies and port budgets are given in the integration notes
(``doc/integration.rst``), whose section on release 2.0 lists what differs
from release 1.4.

The registers and their behaviour are release 1.4's, and ID reads
0x4D524302. The constraints are release 1.0's (``constraints/mrc_func.sdc``
and ``mrc_shift.sdc``). The layout, the netlist, the timing models, the
SPEF and the scan chains are the derivative's own (``make tall``,
``flow/tall.mk``).

Sign-off
--------

The layout of run r35 (commit 69cc7f9, final DEF sha256 013cfae1) passed
every check of ``signoff/mrc_tall.toml`` (design ``mrc-tall``) but the
record check, since no figures of ``mrc-tall`` were yet recorded. Run r36,
the same layout built again from a clean build folder (final DEF 013cfae1
again), wrote those figures with ``--record``. ``make check-final``, ``make
idle-ratio``, the scan shift simulation of every chain, the reset simulation,
the floorplan rules and ``make tall-views`` with its parent check gave a
pass on each. The release run r37 (``make signoff SIGNOFF_FLAGS=--release``
on a clean clone of commit d25f205) ended SIGNOFF PASS with the release bars
for all six configurations, with the final DEFs of r14, r17, r20, r29, r31
and r35 rebuilt byte for byte.

The thinnest margins are hold at FF, +11.6 ps in both modes, and setup at
SS, +15.9 ps in func and +783.2 ps in shift. The ``core_clk`` insertion at
SS is 301.8 ps with the root gates, and its skew 54.0 ps at SS and 44.0 ps
at FF. The block has 1,348 hold delay cells, 1.5% SLVT cells and 7,272.1
um2 of cells with its 81 spare groups. Paths through the SRAM macros, the
power (137.6 mW on the workload at TT) and the IR drop (0.51% per rail) rest
on the macros' typical-only views and are estimates.

The tables below hold the figures of ``make check-final`` and ``make
idle-ratio`` on the derivative's layout. They are written from those logs by
``scripts/handoff_tables.py`` (``make tall-handoff HANDOFF_RUN=...
HANDOFF_COMMIT=...``), which stops with an error on a missing log, a missing
lane or a line it cannot read, and leaves this file unchanged.

.. generated tables begin

Figures of run r36, commit 408fca3.

Receive lanes
~~~~~~~~~~~~~

Data arrival minus ``rx_clk`` arrival at each lane's capture flops, in ps,
over late and early arrivals and both data transitions, from ``make
check-final``.

.. list-table::
   :header-rows: 1

   * - lane
     - SS rising-edge flop
     - SS falling-edge flop
     - SS worst
     - FF rising-edge flop
     - FF falling-edge flop
     - FF worst
   * - ``rx_data[0]``
     - -1.9 to 29.0
     - -10.0 to 25.9
     - 29.0
     - 4.7 to 10.6
     - 3.4 to 11.9
     - 11.9
   * - ``rx_data[1]``
     - -1.8 to 29.2
     - -10.3 to 25.7
     - 29.2
     - 4.8 to 10.7
     - 3.1 to 11.8
     - 11.8
   * - ``rx_data[2]``
     - -1.9 to 29.1
     - -10.0 to 25.9
     - 29.1
     - 4.7 to 10.7
     - 3.3 to 11.9
     - 11.9
   * - ``rx_data[3]``
     - -2.5 to 28.6
     - -10.6 to 25.4
     - 28.6
     - 4.5 to 10.4
     - 3.1 to 11.7
     - 11.7
   * - ``rx_data[4]``
     - -0.6 to 30.0
     - -9.7 to 26.1
     - 30.0
     - 5.5 to 11.3
     - 3.6 to 12.1
     - 12.1
   * - ``rx_data[5]``
     - -0.1 to 30.1
     - -7.6 to 27.7
     - 30.1
     - 5.8 to 11.5
     - 4.6 to 13.0
     - 13.0
   * - ``rx_data[6]``
     - 0.7 to 30.9
     - -7.8 to 27.7
     - 30.9
     - 6.6 to 12.3
     - 4.4 to 12.9
     - 12.9
   * - ``rx_data[7]``
     - -1.8 to 29.1
     - -9.9 to 25.9
     - 29.1
     - 4.8 to 10.7
     - 3.4 to 12.0
     - 12.0
   * - ``rx_data[8]``
     - -2.9 to 27.9
     - -5.9 to 28.9
     - 28.9
     - 4.4 to 10.3
     - 5.9 to 13.8
     - 13.8
   * - ``rx_data[9]``
     - -2.6 to 28.4
     - -11.4 to 24.7
     - 28.4
     - 4.4 to 10.3
     - 2.7 to 11.4
     - 11.4
   * - ``rx_data[10]``
     - -2.3 to 28.7
     - -11.1 to 24.9
     - 28.7
     - 4.6 to 10.5
     - 3.0 to 11.5
     - 11.5
   * - ``rx_data[11]``
     - -2.1 to 28.8
     - -6.6 to 28.4
     - 28.8
     - 4.7 to 10.6
     - 5.6 to 13.6
     - 13.6
   * - ``rx_frame``
     - -1.8 to 28.7
     - -4.9 to 29.7
     - 29.7
     - 5.0 to 10.8
     - 6.4 to 14.3
     - 14.3
   * - worst against the limit
     -
     -
     - 30.9 within +-50, pass
     -
     -
     - 14.3 within +-50, pass
   * - spread between lanes
     -
     -
     - 6.5 within 40, pass
     -
     -
     - 3.6 within 40, pass

Idle ratio
~~~~~~~~~~

Standard-cell power on the final netlist at TT with extracted parasitics,
macros left out, with ``core_clk`` at 1000 ps in the simulations and the SDC,
from ``make idle-ratio``. The figures are estimates, since the cells around
the SRAM macros are timed on the macros' typical-only views.

.. list-table::
   :header-rows: 1

   * - case
     - window
     - power (mW)
   * - idle
     - ``idle`` test from 2000 ns to its end, 12107.0 ns
     - 0.4627
   * - full load
     - ``workload`` test from 0 ns to its end, 118371.0 ns
     - 13.4222
   * - ratio
     - limit 15%
     - 3.45%, pass, estimate

.. generated tables end
