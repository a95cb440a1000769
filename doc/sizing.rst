Sizes and margins
=================

The block's sizes follow from three rates: 2.5 GS/s at the receive pins, two
samples per core cycle in a pass, and 21 samples in each record word. Every
figure here is derived from the plan and from the pipeline as specified, and
none is a measurement. The workload run will give the measured pass length.

Record bandwidth
----------------

.. list-table::
   :header-rows: 1

   * - stream
     - rate
     - macro accesses
   * - capture, one record
     - 4 samples per ``rx_clk`` cycle at 625 MHz, 2.5 GS/s
     - one word per 8.4 core cycles (2,500 / 21 = 119 M words/s)
   * - pass, each record
     - 2 samples per core cycle
     - one word per 10.5 core cycles
   * - decisions, read and write each
     - 2 bits per core cycle
     - one 64-bit word per 32 core cycles

Every macro is single port, and a capture and a pass never run at once, so a
bank is never busier than one access in 8.4 cycles. A record holds
7 x 256 x 21 = 37,632 samples, 1,632 (4.5%) more than the 36,000 of a full
sector. The decision store holds 3 x 256 x 64 = 49,152 bits, and a full sector
uses 563 of its 768 words.

A reader keeps two words and fetches the next one as soon as the older one is
used up. A fetch takes about five cycles (request, bus register, macro access,
read register) against the 10.5 cycles that a word lasts, so the readers never
stall a pass.

Capture FIFO
------------

The receive side writes one 26-bit entry (two edges of 12 data bits and a
frame bit) per ``rx_clk`` cycle, 625 M entries/s at the fastest zone. The core
side can read one entry per core cycle, 1 G entries/s, so it is busy 62.5% of
the time while capturing and never falls behind. The packer takes every entry
that is visible, and a capture write has priority at its bank.

The depth must cover the writer's late view of the read pointer, because an
entry is free for the writer only once the read pointer has come back across.

.. list-table::
   :header-rows: 1

   * - step
     - worst case
   * - Gray write pointer into the core, two flops and up to one cycle of phase
     - 3.0 ns
   * - the core pops the entry and moves its read pointer
     - 1.0 ns
   * - Gray read pointer into the receive side, two flops and up to one cycle
     - 4.8 ns
   * - round trip
     - 8.8 ns, 5.5 ``rx_clk`` cycles

The writer therefore sees at most 6 entries in use. Eight entries leave two
spare, and 8 is a power of two, as Gray pointers need. A slower zone only adds
margin.

Every arm and every reset runs the flush handshake before the next capture.
Arming a capture passes the command into the core, opens the receive gate,
runs the flush request and acknowledge through both synchronizers and back to
rest, and passes the arm across. That is at most 12 ``rx_clk`` cycles and 13
core cycles from the end of the CMD write's data phase, about 32 ns at
625 MHz. It comes before the frame, so it costs no samples.

Output FIFO and round trip
--------------------------

The sequencer reserves an output FIFO entry when it issues a data pair, and the
entry is freed when its beat moves to the link register. At one pair per cycle
the number of entries in use equals the number of cycles that an entry is
held, so the FIFO must hold the round trip from issue to beat.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - advance copies in the sequencer
     - 1
   * - equalizer sample window
     - 1
   * - products and record sums
     - 1
   * - total and rounding
     - 1
   * - saturation to y
     - 1
   * - detector input
     - 1
   * - branch metrics
     - 1
   * - add-compare-select of the pair
     - 1
   * - 16 more steps, until the pair is the oldest of a 17-pair survivor
     - 16
   * - FIFO entry write
     - 1
   * - beat register
     - 1
   * - issue to beat
     - 26

The plan budgets about 28 cycles, two more than this count. The 32 entries
hold the budget with 4 to spare.

A stall freezes every stage, so the first decision of a pass needs pair 16
through the add-compare-select, and that takes six more issues. So 23 pairs
must be reserved before the first entry completes, and a FIFO of 22 entries or
fewer deadlocks at every pass. With more entries than that but fewer than the
round trip, a pass runs at that fraction of the full rate, so 24 entries give
18,000 x 28 / 24 = 21,000 cycles.

Throughput
----------

With ``dec_ready`` held high and 32 entries, the datapath never stalls. A pass
then takes its lead steps, one cycle per data pair and the round trip of the
last pair, which includes the 16 flush steps.

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - lead steps (``TAPS / 2``)
     - 5
   * - data pairs of a 36,000-sample pass
     - 18,000
   * - last pair, issue to beat
     - 26 to 28
   * - pass, first issue to the ``dec_last`` transfer
     - about 18,030
   * - limit
     - 18,500

The plan allows about 50 cycles over 18,000, and the limit leaves about 450
cycles (2.5%) beyond that. The set-up between passes (reader start, decision
write-back) lies outside the figure. The testbench's workload run measured
18,094 cycles (commit 76d66b4), an upper bound of the figure taken at the
ports.

Cell count
----------

The specification plans about 50,000 placed cells. The sign-off limits set
``cells`` = 100,000, which is not the planned size but the ceiling of the
size check: the synthesized netlist may reach 1.5 times that figure. It sits
at twice the plan because synthesis settings alone move the count by half.
The planned size is held by our own count of placed cells in the routed
design, which the sign-off command reports as ``placed_cells``. Run r14 had
42,019 synthesized and 50,201 placed cells, 0.4% over the plan, of which
5,763 are hold delay cells.

Decision store
--------------

Reads and writes take turns on the decision macros, one cycle each. Each
stream needs one access per 32 cycles and has 16, so each uses 1/16 of its
slots. A word is read before the first pair that needs it is issued, and
written back after the detector releases its last pair, about 55 cycles later
(one word of pairs plus the detector's latency). Every read therefore sees the
previous pass's bits, although the store is updated in place.

Widths
------

.. list-table::
   :header-rows: 1

   * - quantity
     - bound
     - width
   * - SAD, one offset, window of at most 2,047 pairs
     - 4,094 x 63 = 257,922
     - 18 bits unsigned (262,144)
   * - absolute differences of one pair
     - 2 x 63 = 126
     - 7 bits
   * - equalizer product, 10-bit weight by 6-bit sample
     - 512 x 32 = 16,384
     - 16 bits signed
   * - sum over one record's 10 taps (TAPS = 10)
     - 10 x 16,384 = 163,840
     - 19 bits signed
   * - sum over 30 taps, with the rounding constant
     - 491,552
     - 20 bits signed
   * - branch metric of one sample
     - 31 x 31 / 4, rounded down = 240
     - 8 bits
   * - branch metric of one step
     - 2 x 240 = 480
     - 9 bits
   * - path metric spread
     - 2 x 480 = 960
     -
   * - difference of two compared candidates
     - 960 + 480 = 1,440
     - 12 bits, wrapped

The SAD bound takes every sample difference at its largest, 63, since samples
run from -32 to 31, over the longest window that ``ALIGN.PAIRS`` allows.

The path metrics wrap, and two of them are compared by bit 11 of their
difference modulo 4,096. That is exact while the two differ by less than
2,048. A radix-4 step shifts two new bits into the three-bit state, so every
state can be reached from any other in two steps. The least metric never falls,
because branch metrics are not negative, so two steps after any step every
metric lies within 2 x 480 = 960 of the least. Every state starts a pass at 0
and flush steps add nothing, so the bound holds from the first step. Two
compared candidates differ by at most that spread plus one branch metric,
1,440, which is below 2,048.
