Hand-off note, release 1.4 (metal fix B1)
=========================================

``mrc`` is the multi-read combining engine of the read channel. Release 1.4
is metal fix B1 (ECO 2), which changes revision B of the 1.1 GHz grade
(release 1.3) in metal alone with its own spare cells. A read of CMD now
answers OKAY with 0, and ID gives the register file's fix level. It is one
flat hard block in ASAP7, 347.27 x 218.70 um, with its 24 SRAM macros inside,
``core_clk`` at 0.909 ns, a forwarded receive clock of up to 625 MHz and a
250 MHz AHB port, and it drops into release 1.1's slot. Its views, pins,
clocks, resets, supplies and port budgets are given in the integration notes
(``doc/integration.rst``), whose section on release 1.4 lists what differs
from release 1.3.

A read of CMD (0x004) with ``hsize`` 2 gives OKAY with 0 and no wait state,
so a debug port that dumps the mapped registers in turn no longer stops at
CMD. ID reads 0x4D524302, whose low byte 0x02 is the fix level (0x01 in
releases 1.0 to 1.3). Every other function, the constraints, ports, pins, pin
order and outline are release 1.3's, and the LEF abstract is still release
1.1's byte for byte. The base layers are revision B's. No cell is added,
removed, moved or resized, 12 of the 539 spare cells take the new logic, and
only M1 to M4 and V1 to V3 change (``make eco2``, ``flow/eco2.mk``). The
netlist, the timing models and the SPEF are the fix's own, and the scan
chains are revision B's. Release 1.3's note is ``doc/handoff-1g1b.rst``.

Sign-off
--------

The fix's layout of run r31 (commit 3a57194, final
DEF sha256 f02f8e69) ended
SIGNOFF PASS with 29 checks passed for
``signoff/mrc_eco2.toml`` (design ``mrc-eco2``). Its frozen table checks
revision B's base layers, ports, pins, pin order, outline and clock tree, and
M5 to M7 with V4 to V6, against run r29's final DEF
(all 12 items passed with 0 changes). Its goals read
0, 0, 0 and 0 cells added, removed,
moved and resized against 0, and
24 rerouted nets against at most 100.
``make check-final``, ``make idle-ratio``, the scan shift simulation of every
chain, the reset simulation, the floorplan rules with the used spares and
``make eco2-views`` with the LEF compared against release 1.1's gave
a pass on each. The release run r32
(``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
471b542) ended SIGNOFF PASS with the release bars for all five
configurations, with the final DEFs of r14, r17, r20, r29 and r31 rebuilt
byte for byte.

The thinnest margins are hold at FF, +11.6 ps in both modes on revision B's own paths (37.9 and 27.5 ps on the new paths in func and shift),
and setup at SS, +15.1 ps in func and +665.0 ps in shift. The
``core_clk`` insertion and skew at SS are
322.3 and
43.1 ps, against revision B's 322.3 and
43.1 ps (run r29). Paths through the SRAM macros, the power
(144.9 mW on the workload at TT)
and the IR drop (0.57% per rail) rest on the macros' typical-only
views and are estimates.

The tables below hold the figures of ``make check-final`` and ``make
idle-ratio`` on the fix's layout. They are written from those logs by
``scripts/handoff_tables.py`` (``make eco2-handoff HANDOFF_RUN=...
HANDOFF_COMMIT=...``), which stops with an error on a missing log, a missing
lane or a line it cannot read, and leaves this file unchanged.

.. generated tables begin

Figures of run r31, commit 3a57194.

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
     - 0.5213
   * - full load
     - ``workload`` test from 0 ns to its end, 111747.0 ns
     - 14.4264
   * - ratio
     - limit 15%
     - 3.61%, pass, estimate

.. generated tables end
