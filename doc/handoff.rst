Hand-off note, release 1.1
==========================

``mrc`` is the multi-read combining engine of the read channel. It is
delivered as one flat hard block in ASAP7, 347.27 x 218.70 um, with its 24
SRAM macros inside, a 1.0 GHz core clock, a forwarded receive clock of up to
625 MHz and a 250 MHz AHB port. Its views, pins, clocks, resets, supplies
and port budgets are given in the integration notes
(``doc/integration.rst``).

Release 1.1 adds one read-only register, CHANGES at 0x02C, the number of
decisions that the last pass of a RUN changed (specification, Decision
changes). It was built by a functional ECO on release 1.0's routed database
(``eco/README.rst``): 116 flops and their logic were added in the gaps
between release 1.0's cells, none of which moved. The abstract, the pins and
the outline are those of release 1.0, byte for byte, and the timing models
differ only at the AHB port, by up to 78 ps on ``hrdata`` at SS (integration
notes, Release 1.1). The scan chains took the new flops, so seven chains are
longer. Release 1.0's note is ``doc/handoff-1.0.rst``.

Sign-off
--------

The sign-off command's whole run of the ECO configuration
(``signoff/mrc_eco1.toml``, design ``mrc-eco1``) on the ECO layout (run r16,
commit 449da9b) ended SIGNOFF PASS with all 29 applicable checks passed,
among them the frozen table against release 1.0's final database: no
release 1.0 cell moved, 545 cells were added and 163 removed, and 1,162 nets
were routed again. Every timing and electrical item passed in both modes at
SS, TT and FF, and ``make check-final``, ``make idle-ratio``, the scan shift
simulation of every chain, the reset simulation, the floorplan rules and
``make eco1-views`` passed on the same layout.

The release run r17, ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of the release commit 7ebcee5, built release 1.0 and the ECO layout
again from committed files in 46 minutes. Both configurations ended SIGNOFF
PASS with the release bars and nothing open (``mrc-eco1`` with 30 checks
passed, its record check comparing the figures with r16's), and every own
check passed with r16's figures. The tables below are written from r17's
logs.

The thinnest margins are hold at FF, +13.4 ps in both modes, and setup at
SS, +18.2 ps in func (r16). Paths through the SRAM macros, the power
(137.3 mW on the workload at TT) and the IR drop (0.64%) rest on the
macros' typical-only views and are estimates.

The tables below hold the figures of ``make check-final`` and ``make
idle-ratio`` on the ECO layout. They are written from those logs by
``scripts/handoff_tables.py`` (``make eco1-handoff HANDOFF_RUN=...
HANDOFF_COMMIT=...``), which stops with an error on a missing log, a missing
lane or a line it cannot read, and leaves this file unchanged.

.. generated tables begin

Figures of run r17, commit 7ebcee5.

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
     - -18.7 to 18.6
     - -23.7 to 17.7
     - 23.7
     - -4.8 to 3.3
     - -4.6 to 6.0
     - 6.0
   * - ``rx_data[1]``
     - -21.5 to 16.3
     - -21.9 to 18.7
     - 21.9
     - -6.5 to 1.8
     - -3.4 to 6.7
     - 6.7
   * - ``rx_data[2]``
     - -12.9 to 22.1
     - -20.9 to 19.5
     - 22.1
     - -1.4 to 5.5
     - -2.9 to 7.0
     - 7.0
   * - ``rx_data[3]``
     - -18.4 to 18.7
     - -19.8 to 20.4
     - 20.4
     - -4.5 to 3.5
     - -2.3 to 7.6
     - 7.6
   * - ``rx_data[4]``
     - -21.2 to 16.6
     - -22.0 to 18.7
     - 22.0
     - -6.1 to 2.1
     - -3.5 to 6.6
     - 6.6
   * - ``rx_data[5]``
     - -19.4 to 18.0
     - -24.4 to 17.1
     - 24.4
     - -5.3 to 2.9
     - -5.1 to 5.6
     - 5.6
   * - ``rx_data[6]``
     - -20.8 to 16.8
     - -22.0 to 18.5
     - 22.0
     - -5.7 to 2.4
     - -3.5 to 6.5
     - 6.5
   * - ``rx_data[7]``
     - -12.6 to 23.7
     - -14.2 to 24.7
     - 24.7
     - -1.3 to 6.5
     - 0.6 to 10.1
     - 10.1
   * - ``rx_data[8]``
     - -10.4 to 24.8
     - -10.8 to 27.2
     - 27.2
     - -1.1 to 6.5
     - 2.0 to 11.3
     - 11.3
   * - ``rx_data[9]``
     - -20.1 to 17.4
     - -21.3 to 19.1
     - 21.3
     - -5.4 to 2.8
     - -3.1 to 6.8
     - 6.8
   * - ``rx_data[10]``
     - -18.7 to 18.5
     - -23.9 to 17.6
     - 23.9
     - -4.8 to 3.3
     - -4.8 to 5.9
     - 5.9
   * - ``rx_data[11]``
     - -20.8 to 16.8
     - -21.6 to 18.9
     - 21.6
     - -5.8 to 2.3
     - -3.2 to 6.8
     - 6.8
   * - ``rx_frame``
     - -18.7 to 18.6
     - -23.7 to 17.8
     - 23.7
     - -4.8 to 3.4
     - -4.7 to 6.0
     - 6.0
   * - worst against the limit
     -
     -
     - 27.2 within +-50, pass
     -
     -
     - 11.3 within +-50, pass
   * - spread between lanes
     -
     -
     - 13.7 within 40, pass
     -
     -
     - 7.1 within 40, pass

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
     - 0.5063
   * - full load
     - ``workload`` test from 0 ns to its end, 118323.0 ns
     - 13.2149
   * - ratio
     - limit 15%
     - 3.83%, pass, estimate

.. generated tables end
