r01: first synthesis and placement
==================================

The first full synthesis of the whole RTL (TAPS = 8) gave 46,199 standard
cells (6,267 um2) and the 24 macros, against the 50,000 cells planned. The
aligner (7,054 cells against 3,000 planned) and the record store (9,319
against 5,000) came out over their plan, and the equalizer (7,407 against
22,000) far under it.

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
     - cells
     - area (um2)
   * - Capture
     - 2,500
     - 1,771
     - 282
   * - Record store
     - 5,000
     - 9,319
     - 1,350
   * - Aligner
     - 3,000
     - 7,054
     - 919
   * - Equalizer
     - 22,000
     - 7,407
     - 989
   * - Adaptation
     - 6,000
     - 5,794
     - 830
   * - Re-detector
     - 7,000
     - 7,490
     - 962
   * - Registers
     - 1,500
     - 1,589
     - 273
   * - Control and output
     - 2,000
     - 3,445
     - 509
   * - top level and clocking
     -
     - 2,330
     - 152
   * - hold and shift repair
     - 1,000
     - not run
     -

Placement met core_clk on every functional path, with 137 ps to spare. The
worst endpoints of the run were scan inputs of the record banks' read
registers::

    u_record_store.g_bank[2].u_bank.read_data[68]$_DFFE_PP_/SI   -2351.65 (VIOLATED)
    u_record_store.g_bank[0].u_bank.select_at_macro[3]$_DFFE_PP_/SI -1568.76 (VIOLATED)

These paths were timed from scan_clk launches into functional-clock captures
through the clock muxes, which cannot happen, since each mux passes either
scan_clk or its functional clock. The flow's SDC now sets false paths between
scan_clk and each functional clock, in that file only, with the reason
written above them. The sign-off modes define either the functional clocks or
scan_clk, never both, and need no such exception.

Not run: hold, the FF corner, routing.
