Hand-off note, release 1.2 (the 1.1 GHz grade)
==============================================

``mrc`` is the multi-read combining engine of the read channel. Release 1.2
is its 1.1 GHz grade: release 1.1's block, CHANGES included, with
``core_clk`` at 0.909 ns, for an SoC whose clock unit runs at 1.1 GHz. It is
one flat hard block in ASAP7, 347.27 x 218.70 um, with its 24 SRAM macros
inside, a forwarded receive clock of up to 625 MHz and a 250 MHz AHB port,
and it drops into release 1.1's slot. Its views, pins, clocks, resets,
supplies and port budgets are given in the integration notes
(``doc/integration.rst``), whose section on the grade lists what differs
from release 1.1.

The grade is a new layout of release 1.1's sources at the new period, on
release 1.1's die and with its pins as drawn (``make 1g1``,
``flow/grade_1g1.tcl``). The ports, pins, pin order and outline are release
1.1's, and the LEF abstract is release 1.1's byte for byte, since the router
kept release 1.1's pin windows free. Everything inside is new: placement,
clock tree, routing, the timing models, the SPEF and the scan chains. Release
1.1's note is ``doc/handoff.rst``.

Sign-off
--------

The grade is **signed off** as release 1.2. The release run r25 (``make
signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit a0c2441)
rebuilt it with r20's final DEF byte for byte, and ``signoff/mrc_1g1.toml``
(design ``mrc-1g1``) ended SIGNOFF PASS with the release bars and nothing
open: 30 checks passed, the lock, the bench at 0.909 ns, coverage, the
mutant draw, the gate-level runs, the frozen table against release 1.1's
final layout and the goals included. ``make check-final``, ``make
idle-ratio``, the scan shift simulation of every chain, the reset
simulation, the floorplan rules and ``make 1g1-views`` passed on the same
layout. Earlier runs (r19 to r21) failed one run of the testbench, whose
two root-gate checks were wrong at 0.909 ns and were corrected in r22. The
tables below are written from r25's logs, and equal r21's.

The thinnest margins are hold at FF, +14.1 ps in both modes, and setup at
SS, +17.4 ps in func, on the adaptation loop's stage t (r20). Paths through
the SRAM macros, the power (145.0 mW on the workload at TT) and the IR drop
(0.59%) rest on the macros' typical-only views and are estimates.

The tables below hold the figures of ``make check-final`` and ``make
idle-ratio`` on the grade's layout. They are written from those logs by
``scripts/handoff_tables.py`` (``make 1g1-handoff HANDOFF_RUN=...
HANDOFF_COMMIT=...``), which stops with an error on a missing log, a missing
lane or a line it cannot read, and leaves this file unchanged.

.. generated tables begin

Figures of run r25, commit a0c2441.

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
     - -7.2 to 32.9
     - -21.3 to 24.3
     - 32.9
     - -0.0 to 8.6
     - -2.9 to 8.9
     - 8.9
   * - ``rx_data[1]``
     - -10.4 to 30.5
     - -21.1 to 24.6
     - 30.5
     - -1.6 to 7.4
     - -2.5 to 9.3
     - 9.3
   * - ``rx_data[2]``
     - -12.1 to 28.9
     - -22.3 to 23.5
     - 28.9
     - -2.4 to 6.6
     - -3.1 to 8.8
     - 8.8
   * - ``rx_data[3]``
     - -8.4 to 32.1
     - -22.7 to 23.3
     - 32.1
     - -0.6 to 8.1
     - -3.6 to 8.4
     - 8.4
   * - ``rx_data[4]``
     - -10.9 to 30.1
     - -21.6 to 24.1
     - 30.1
     - -1.8 to 7.2
     - -2.7 to 9.1
     - 9.1
   * - ``rx_data[5]``
     - -8.4 to 32.1
     - -22.8 to 23.3
     - 32.1
     - -0.5 to 8.2
     - -3.5 to 8.4
     - 8.4
   * - ``rx_data[6]``
     - -9.5 to 31.0
     - -19.8 to 25.4
     - 31.0
     - -1.1 to 7.8
     - -1.9 to 9.8
     - 9.8
   * - ``rx_data[7]``
     - -8.2 to 32.1
     - -18.8 to 26.1
     - 32.1
     - -0.5 to 8.3
     - -1.4 to 10.2
     - 10.2
   * - ``rx_data[8]``
     - -9.6 to 31.2
     - -24.2 to 22.2
     - 31.2
     - -1.1 to 7.7
     - -4.3 to 7.8
     - 7.8
   * - ``rx_data[9]``
     - -12.6 to 28.6
     - -22.8 to 23.1
     - 28.6
     - -2.6 to 6.4
     - -3.3 to 8.6
     - 8.6
   * - ``rx_data[10]``
     - -9.9 to 30.9
     - -24.4 to 22.0
     - 30.9
     - -1.3 to 7.5
     - -4.4 to 7.7
     - 7.7
   * - ``rx_data[11]``
     - -8.7 to 31.7
     - -19.1 to 26.0
     - 31.7
     - -0.8 to 8.0
     - -1.5 to 10.2
     - 10.2
   * - ``rx_frame``
     - -7.7 to 32.7
     - -22.1 to 23.8
     - 32.7
     - -0.2 to 8.5
     - -3.2 to 8.7
     - 8.7
   * - worst against the limit
     -
     -
     - 32.9 within +-50, pass
     -
     -
     - 10.2 within +-50, pass
   * - spread between lanes
     -
     -
     - 5.6 within 40, pass
     -
     -
     - 3.0 within 40, pass

Idle ratio
~~~~~~~~~~

Standard-cell power on the final netlist at TT with extracted parasitics,
macros left out, with ``core_clk`` at 909 ps in the simulations and the SDC,
from ``make idle-ratio``. The figures are estimates, since the cells around
the SRAM macros are timed on the macros' typical-only views.

.. list-table::
   :header-rows: 1

   * - case
     - window
     - power (mW)
   * - idle
     - ``idle`` test from 2000 ns to its end, 12107.0 ns
     - 0.5284
   * - full load
     - ``workload`` test from 0 ns to its end, 111699.0 ns
     - 14.6544
   * - ratio
     - limit 15%
     - 3.61%, pass, estimate

.. generated tables end
