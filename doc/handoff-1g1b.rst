Hand-off note, release 1.3 (revision B of the 1.1 GHz grade)
=============================================================

``mrc`` is the multi-read combining engine of the read channel. Release 1.3
is revision B of its 1.1 GHz grade: release 1.1's block, CHANGES included,
with ``core_clk`` at 0.909 ns, laid out anew. It is one flat hard block in
ASAP7, 347.27 x 218.70 um, with its 24 SRAM macros inside, a forwarded
receive clock of up to 625 MHz and a 250 MHz AHB port, and it drops into
release 1.1's slot. Its views, pins, clocks, resets, supplies and port
budgets are given in the integration notes (``doc/integration.rst``), whose
section on release 1.3 lists what differs from release 1.2.

Revision B has release 1.2's function, constraints, ports, pins, pin order,
outline and LEF abstract, which is release 1.1's byte for byte. Inside, the
layout is new (``make 1g1b``, ``flow/grade_1g1b.tcl``): the scan chains are
stitched again after the clock tree, the hold margins are set by endpoint
class on parasitics that equal the sign-off's, and 49 spare groups (539
cells, names ``spare_*``) stand on a 30 um grid for a later fix in metal
alone. The netlist, the timing models, the SPEF and the scan chains are
revision B's own. Release 1.2's note is ``doc/handoff-1g1.rst``.

Sign-off
--------

Revision B's layout of run r29 (commit 2c68dde, final DEF sha256
36fb0ab0) ended SIGNOFF PASS for ``signoff/mrc_1g1b.toml`` (design
``mrc-1g1b``): 29 checks passed, the lock, the bench at 0.909 ns, coverage,
the mutant draw, the gate-level runs, equivalence, the frozen table against
release 1.1's final layout and the goals included. That run wrote the
configuration's rows of ``runs/signoff.csv``, so its record check was not
compared, and it ran without the release bars. ``make check-final`` (with at
most 3,200 hold delay cells), ``make idle-ratio``, the scan shift simulation
of every chain, the reset simulation, the floorplan rules with the spare
cells, and ``make 1g1b-views`` with the LEF compared against release 1.1's
passed on the same layout. Revision B is **signed off** as release 1.3: the
release run r30 (``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
of commit 8a90d70) rebuilt it with r29's final DEF byte for byte and ended
SIGNOFF PASS with the release bars and nothing open, the record compared,
and every own check passed again.

The thinnest margins are hold at FF, +11.6 ps in both modes, and setup at
SS, +15.1 ps in func (``u_equalizer.window`` to ``record_sum1``). The layout
has 1,861 hold delay cells (release 1.2: 6,334), 50,169 placed cells of
which 539 are spares, and a cell area of 7,503.1 um2 with the spares.
Paths through the SRAM macros, the power (144.9 mW on the workload at TT)
and the IR drop (0.57%) rest on the macros' typical-only views and are
estimates.

The tables below hold the figures of ``make check-final`` and ``make
idle-ratio`` on revision B's layout. They are written from those logs by
``scripts/handoff_tables.py`` (``make 1g1b-handoff HANDOFF_RUN=...
HANDOFF_COMMIT=...``), which stops with an error on a missing log, a missing
lane or a line it cannot read, and leaves this file unchanged.

.. generated tables begin

Figures of run r29, commit 2c68dde.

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
     - -14.6 to 22.2
     - -22.5 to 19.2
     - 22.5
     - -2.7 to 5.3
     - -3.8 to 6.9
     - 6.9
   * - ``rx_data[1]``
     - -14.0 to 22.8
     - -20.3 to 20.9
     - 22.8
     - -2.2 to 5.7
     - -2.4 to 8.1
     - 8.1
   * - ``rx_data[2]``
     - -13.9 to 22.9
     - -20.0 to 21.1
     - 22.9
     - -2.3 to 5.6
     - -2.3 to 8.2
     - 8.2
   * - ``rx_data[3]``
     - -13.6 to 23.0
     - -21.3 to 20.1
     - 23.0
     - -2.0 to 5.8
     - -3.0 to 7.6
     - 7.6
   * - ``rx_data[4]``
     - -13.3 to 23.4
     - -19.8 to 21.3
     - 23.4
     - -1.9 to 6.0
     - -2.3 to 8.2
     - 8.2
   * - ``rx_data[5]``
     - -14.8 to 22.1
     - -22.7 to 19.0
     - 22.7
     - -2.7 to 5.3
     - -3.8 to 6.9
     - 6.9
   * - ``rx_data[6]``
     - -13.8 to 22.8
     - -21.5 to 19.9
     - 22.8
     - -2.2 to 5.7
     - -3.1 to 7.5
     - 7.5
   * - ``rx_data[7]``
     - -13.9 to 22.9
     - -20.2 to 21.0
     - 22.9
     - -2.3 to 5.6
     - -2.5 to 8.1
     - 8.1
   * - ``rx_data[8]``
     - -14.6 to 22.3
     - -22.5 to 19.2
     - 22.5
     - -2.5 to 5.4
     - -3.8 to 6.9
     - 6.9
   * - ``rx_data[9]``
     - -14.7 to 22.1
     - -20.9 to 20.4
     - 22.1
     - -2.7 to 5.3
     - -2.7 to 7.8
     - 7.8
   * - ``rx_data[10]``
     - -16.5 to 20.9
     - -23.3 to 18.6
     - 23.3
     - -3.9 to 4.3
     - -4.1 to 6.7
     - 6.7
   * - ``rx_data[11]``
     - -13.0 to 23.5
     - -19.5 to 21.5
     - 23.5
     - -1.7 to 6.1
     - -2.1 to 8.3
     - 8.3
   * - ``rx_frame``
     - -12.8 to 23.6
     - -20.5 to 20.7
     - 23.6
     - -1.7 to 6.1
     - -2.6 to 7.9
     - 7.9
   * - worst against the limit
     -
     -
     - 23.6 within +-50, pass
     -
     -
     - 8.3 within +-50, pass
   * - spread between lanes
     -
     -
     - 3.8 within 40, pass
     -
     -
     - 2.2 within 40, pass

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
     - 0.5210
   * - full load
     - ``workload`` test from 0 ns to its end, 111699.0 ns
     - 14.4319
   * - ratio
     - limit 15%
     - 3.61%, pass, estimate

.. generated tables end
