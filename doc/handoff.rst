Hand-off note
=============

``mrc`` is the multi-read combining engine of the read channel. It is
delivered as one flat hard block in ASAP7, 347.27 x 218.70 um, with its 24
SRAM macros inside, a 1.0 GHz core clock, a forwarded receive clock of up to
625 MHz and a 250 MHz AHB port. Its views, pins, clocks, resets, supplies
and port budgets are given in the integration notes
(``doc/integration.rst``).

Sign-off
--------

The sign-off command's whole run of ``make signoff`` on a clean clone of
f0c829e (run r11) ended SIGNOFF PASS in both modes, func and shift, at SS,
TT and FF, and the project's own checks passed on the same build. Its figures
equal those of run r10 (commit a381e05). The thinnest margins are hold at FF,
+3.5 ps in shift and +5.7 ps in func, and setup at SS, +25.9 ps in func.
Paths through the SRAM macros, the power and the IR drop rest on the macros'
typical-only views and are estimates. For the release run, the run and commit
above are replaced, and the tables below are regenerated with
``make handoff HANDOFF_RUN=... HANDOFF_COMMIT=...``.

The tables below are written by ``scripts/handoff_tables.py`` from the logs
of ``make check-final`` and ``make idle-ratio``. The script stops with an
error on a missing log, a missing lane or a line it cannot read, and leaves
this file unchanged.

.. generated tables begin

Figures of run rNN, commit 0000000.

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
     - -3.5 to 33.0
     - -15.5 to 26.4
     - 33.0
     - 4.0 to 10.0
     - 2.4 to 11.0
     - 11.0
   * - ``rx_data[1]``
     - -3.8 to 32.6
     - -15.4 to 26.4
     - 32.6
     - 3.8 to 9.7
     - 2.4 to 11.0
     - 11.0
   * - ``rx_data[2]``
     - -2.0 to 34.0
     - -13.6 to 27.8
     - 34.0
     - 4.7 to 10.5
     - 3.4 to 11.9
     - 11.9
   * - ``rx_data[3]``
     - -5.0 to 31.9
     - -16.8 to 25.7
     - 31.9
     - 2.5 to 9.0
     - 0.7 to 10.2
     - 10.2
   * - ``rx_data[4]``
     - -3.5 to 32.8
     - -15.2 to 26.6
     - 32.8
     - 3.9 to 9.8
     - 2.5 to 11.1
     - 11.1
   * - ``rx_data[5]``
     - -6.1 to 31.0
     - -17.8 to 24.9
     - 31.0
     - 2.0 to 8.5
     - 0.1 to 9.7
     - 9.7
   * - ``rx_data[6]``
     - -2.7 to 33.5
     - -14.6 to 27.1
     - 33.5
     - 4.4 to 10.2
     - 2.7 to 11.3
     - 11.3
   * - ``rx_data[7]``
     - -4.0 to 32.6
     - -15.6 to 26.4
     - 32.6
     - 3.8 to 9.7
     - 2.5 to 11.1
     - 11.1
   * - ``rx_data[8]``
     - -1.3 to 34.5
     - -13.0 to 28.2
     - 34.5
     - 5.1 to 10.8
     - 3.7 to 12.1
     - 12.1
   * - ``rx_data[9]``
     - -2.6 to 33.8
     - -14.4 to 27.5
     - 33.8
     - 4.0 to 10.3
     - 2.0 to 11.4
     - 11.4
   * - ``rx_data[10]``
     - -3.2 to 33.2
     - -15.0 to 26.8
     - 33.2
     - 4.2 to 10.1
     - 2.7 to 11.3
     - 11.3
   * - ``rx_data[11]``
     - -1.9 to 34.1
     - -15.0 to 27.0
     - 34.1
     - 4.8 to 10.6
     - 1.5 to 10.9
     - 10.9
   * - ``rx_frame``
     - -3.1 to 33.3
     - -14.6 to 27.1
     - 33.3
     - 4.2 to 10.1
     - 2.9 to 11.5
     - 11.5
   * - worst against the limit
     -
     -
     - 34.5 within +-50, pass
     -
     -
     - 12.1 within +-50, pass
   * - spread between lanes
     -
     -
     - 4.8 within 40, pass
     -
     -
     - 3.5 within 40, pass

Idle ratio
~~~~~~~~~~

Standard-cell power on the final netlist at TT with extracted parasitics,
macros left out, from ``make idle-ratio``. The figures are estimates, since
the cells around the SRAM macros are timed on the macros' typical-only views.

.. list-table::
   :header-rows: 1

   * - case
     - window
     - power (mW)
   * - idle
     - ``idle`` test from 2000 ns to its end, 12107.0 ns
     - 0.5181
   * - full load
     - ``workload`` test from 0 ns to its end, 118323.0 ns
     - 13.0718
   * - ratio
     - limit 15%
     - 3.96%, pass, estimate

.. generated tables end
