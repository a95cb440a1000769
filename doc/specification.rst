Crowthorne-MRC specification
============================

Crowthorne-MRC is the multi-read combining engine of the read channel. When a
sector fails to decode, firmware rereads it at three head offsets across the
track. The engine captures the three reads, aligns them, adapts a
two-dimensional equalizer over them that cancels adjacent-track interference,
and re-detects the sector with an 8-state Viterbi detector. Equalized samples
and decisions stream to the LDPC decoder.

The block is one flat level, ``mrc``, in ASAP7. It runs at a 1.0 GHz core
clock and holds about 50,000 placed cells and 24 SRAM macros. Release 1.2 runs
the same block at a 1.1 GHz core clock, as the last section sets out. This
document is the plan that the RTL, the reference model (``model/mrc_model.py``)
and the testbench are built from. Ports and registers are in the interface
document, and the reviewed faults are in the design review.

Normal operation
----------------

Firmware works in this order:

1. It writes the configuration: pass count, step size, target, alignment
   window and initial coefficients.
2. It arms a capture of each record, r = 0, 1 and 2, one at a time. Record 1
   is the center read and records 0 and 2 are the offset reads. A capture
   starts at the first rising edge of ``rx_frame`` after arming and ends when
   ``rx_frame`` falls, or when 37,632 samples are stored (overrun).
3. It issues RUN. The engine aligns records 0 and 2 against record 1 and then
   runs the programmed number of passes. Every pass streams one beat for each
   pair of samples to the decoder.
4. The engine reports DONE. The adapted coefficients are then readable in the
   coefficient registers, and the next RUN starts from them. From release 1.1
   the CHANGES register also gives the number of decisions that the last pass
   changed, so firmware can judge whether more passes would still help.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - clock
     - planned cells
   * - Capture
     - ``mrc_capture``, ``mrc_rx_ddr``, ``mrc_async_fifo``, ``mrc_packer``
     - rx_clk, core_clk
     - 2,500
   * - Record store
     - ``mrc_record_store``, ``mrc_record_bank``, ``mrc_record_reader``,
       ``mrc_decision_store``
     - core_clk
     - 5,000
   * - Aligner
     - ``mrc_aligner``
     - core_clk
     - 3,000
   * - Equalizer
     - ``mrc_equalizer``
     - core_clk
     - 22,000
   * - Adaptation
     - ``mrc_adapt``
     - core_clk
     - 6,000
   * - Re-detector
     - ``mrc_viterbi``
     - core_clk
     - 7,000
   * - Registers
     - ``mrc_regs``
     - hclk
     - 1,500
   * - Control and output
     - ``mrc_sequencer``, ``mrc_output``
     - core_clk
     - 2,000
   * - Hold and shift repair
     - buffers and delay cells added by the flow
     -
     - 1,000

Special cells sit behind wrappers: ``mrc_sram_256x128`` and
``mrc_sram_256x64`` (the kit's ``fakeram_256x128`` and ``fakeram_256x64``),
``mrc_clock_gate``, ``mrc_clock_mux``, ``mrc_sync`` and ``mrc_reset_sync``.
The package ``mrc_pkg`` holds ``TAPS``, the taps per record, and the other
sizes below.

Arithmetic
----------

All arithmetic is two's complement. ``sat_w(v)`` clamps v to the w-bit signed
range. ``>>>`` is an arithmetic right shift, which rounds toward minus
infinity.

Samples
~~~~~~~

The ADC code c is 6 bits, 0 to 63. Records store the code. The sample used in
all arithmetic is x = c - 32, from -32 to 31. A sample outside a record reads
as x = 0.

Alignment
~~~~~~~~~

The window starts at sample ``ALIGN.START`` and holds ``2 * ALIGN.PAIRS``
samples. For r = 0 and r = 2 and every offset d from -8 to +8::

    SAD_r(d) = sum over k in window of | x_r[k + d] - x_1[k] |

The offset ``d_r`` is the d with the least SAD. Ties go to the smaller ``|d|``,
then to the negative d. ``d_1`` is 0. The aligned record is
``x'_r[k] = x_r[k + d_r]``, where an index outside ``0 .. LEN_r - 1`` reads as
0.

Equalizer
~~~~~~~~~

Each of the 3 x ``TAPS`` coefficients is a 16-bit signed accumulator
``A[r][j]``. The multipliers use its top 10 bits, ``w[r][j] = A[r][j] >>> 6``,
so 64 is unity gain. With ``C = TAPS / 2``::

    s[k] = sum over r, j of w[r][j] * x'_r[k + j - C]     (j = 0 .. TAPS-1)
    y[k] = sat_8((s[k] + 32) >>> 6)

The design uses ``TAPS = 10`` (runs r03), so the window of y[k] is x'[k-5] to
x'[k+4].

Target and reference
~~~~~~~~~~~~~~~~~~~~

The target has four 8-bit signed taps g0 to g3. Bit decisions b are 0 or 1,
and a = 2b - 1. The expected value of a 4-bit history is::

    E(b_k, b_k-1, b_k-2, b_k-3) = g0*a_k + g1*a_k-1 + g2*a_k-2 + g3*a_k-3

The reference for sample k in pass p (p >= 2) is E of the previous pass's
decisions at k, k-1, k-2 and k-3. A decision before sample 0 is b = 0.
E is held as 11-bit signed.

Adaptation
~~~~~~~~~~

Pass 1 does not adapt. From pass 2 on, each data pair n (samples k0 = 2n and
k1 = 2n + 1) gives an update of every coefficient::

    e[k]    = y[k] - ref[k]                       (12-bit signed)
    sgn(e)  = +1, 0 or -1
    u[r][j] = -( sgn(e[k0]) * x'_r[k0 + j - C] + sgn(e[k1]) * x'_r[k1 + j - C] )
    D[r][j] = sign(u) * ((|u| + h) >> STEP),  h = 2^(STEP-1) for STEP > 0, else 0
    A[r][j] = sat_16(A[r][j] + D[r][j])

The shift rounds the magnitude to nearest, half away from zero, and then
applies the sign. A plain arithmetic shift would round every negative update
down, and with balanced error signs near convergence it would pull every
coefficient negative by about 0.44 of an update step per sample.

The update of pair n is first used by pair n + 5 (``LOOP_DELAY = 5``). So pair
n of a pass is equalized with the accumulators as they stand after the
updates of pairs 0 to n - 5 of that pass, and after every update of the
earlier passes. At full rate that is 5 core cycles, inside the 6-cycle limit.
A stall freezes the whole datapath, so the lag in pairs is the same at any
``dec_ready`` pattern, and the output never depends on it.

Viterbi detector
~~~~~~~~~~~~~~~~

The detector has 8 states, s = 4*b_k-1 + 2*b_k-2 + b_k-3, and takes one pair
per step (radix 4). A step for pair n goes from state s = (b_2n-1, b_2n-2,
b_2n-3) to s' = (b_2n+1, b_2n, b_2n-1). Each of the 32 transitions has the
branch metric::

    bm(y, E)  = (min(|y - E|, 31))^2 >> 2                                (0 .. 240)
    BM        = bm(y[2n], E(b_2n, b_2n-1, b_2n-2, b_2n-3))
              + bm(y[2n+1], E(b_2n+1, b_2n, b_2n-1, b_2n-2))

Path metrics are 12 bits and wrap. Every state starts a pass at 0. The 4
predecessors of s' are ``4*b_2n-1 + c`` for candidate c = 0 to 3, and the
candidate metric is ``(PM + BM) mod 4096``. P is less than Q when bit 11 of
``(P - Q) mod 4096`` is 1. The new metric is that of the least candidate, and
of equal candidates the one with the lowest c wins. Path metrics differ by at
most 960 and compared candidates by at most 1,440, which is below 2,048, so
the wrapped compare is exact.

Each state keeps a survivor of the last 17 decision pairs (34 samples) by
register exchange. After step m the oldest pair of state 0's survivor is the
decision pair of step m - 16.

After the last data pair, the pass runs 16 flush steps. In a flush step every
branch metric is 0, so the step only moves survivors and path metrics, and it
neither adapts nor produces a beat. With equal branch metrics the data cannot
be outvoted by samples that do not exist. After two flush steps state 0 holds
the survivor of the best end state.

Decisions go to the decoder with their samples, and into the decision store
for the next pass: bit k of the store is b_k.

Passes and beats
----------------

A pass processes ``N = LEN_1`` samples, the center record's length (always
even), as N/2 pairs. Each pass reads the three aligned records from sample
-C on. A few lead steps fill the equalizer's windows, then N/2 data steps
follow, then 16 flush steps. Beat n of a pass carries::

    dec_sample[7:0]  = y[2n]       dec_decision[0] = b_2n
    dec_sample[15:8] = y[2n+1]     dec_decision[1] = b_2n+1
    dec_first        = (n == 0)    dec_last        = (n == N/2 - 1)

Each pass writes its decisions into the decision store, in place. The pass
count is ``CONFIG.PASSES + 1`` (1 to 8). The coefficients carry from pass to
pass, and at DONE they are copied into the coefficient registers.

Throughput
~~~~~~~~~~

A pass issues one pair per core cycle. The sequencer issues pair n only while
an entry of the 32-entry output FIFO is free, and reserves that entry at
issue, so the equalized samples wait there for their decisions. Issue to
decision takes about 28 cycles, so with ``dec_ready`` held high the datapath
never stalls. A 36,000-sample pass takes 18,000 cycles and about 50 more for
fill and flush. The limit is 18,500 cycles from the first issue to the
transfer with ``dec_last``.

Decision changes (added in release 1.1)
---------------------------------------

Release 1.1 counts how many decisions the last pass of a RUN changed. When the
count is near zero, a RUN with more passes will not help the sector. The count
is added by a functional ECO on the release 1.0 database, and nothing else of
the block changes: ports, the other registers, the beats, throughput,
interrupts and the root gates behave as in release 1.0.

For a RUN of P = ``CONFIG.PASSES + 1`` passes over N samples, with b_k(p) the
decision on sample k in pass p::

    COUNT = number of k in 0 .. N-1 with b_k(P) != b_k(P-1)      (P >= 2)
    COUNT = 0                                                     (P = 1)

Only the decisions on the same sample k are compared, and only adapting
passes take part. N is at most 37,632, so the 16-bit count cannot overflow.
The decisions do not depend on ``dec_ready`` timing, and neither does the
count.

The count is copied into CHANGES at the RUN's DONE, together with OFFSETS
and the COEF copy-back. CAPTURE, a RUN dropped by a core reset and an rx reset
leave CHANGES unchanged. ``hresetn`` returns it to 0, also when it aborts a
RUN, because it resets the register file. The register's
access and its outcomes at each reset are given in the interface document.

We build it in four places.

- Old decisions. The decision reader cannot supply them, because it starts at
  sample -C and runs C = 5 samples ahead of the pair tags, so the pair it reads
  at the issue of pair n belongs to a later pair. The adaptation's decision
  history holds b_2n and b_2n+1 of the previous pass in the cycle where y of
  pair n is written into its output FIFO entry. A 2-bit copy of them, loaded on
  the same history edges, sits beside the output FIFO and drives its 32 entries,
  so the history's own fanout keeps its load. The two bits are loaded into the
  entry with the sample, under the entry's own clock gate (2 bits for each of
  the 32 entries).
- Counter. When the new decisions of a pair are written into its entry,
  popcount(old xor new) is registered in a 2-bit stage, and in the next cycle a
  16-bit counter in the output unit adds it. Both take a cycle each to meet the
  core clock, and the count is complete two cycles after the last decision
  write of a pass. It counts only in passes 2 and on, and not while an abort
  flushes the FIFO. Both registers are cleared by the core reset and at the
  start of every pass. In pass 1 the old bits are
  those of the previous RUN, or of store words never written since power-up
  (unknown in simulation), and they never reach the count.
- Result. The sequencer loads the count into a 16-bit result register when the
  last pass ends and its decision writes have settled, before DONE. The
  register has no reset and stays still until the last pass of the next RUN
  ends.
- Register. The register file copies the result under the synchronized done
  event of a RUN, as it copies OFFSETS. This is the existing qualified
  crossing with one more source and destination.

The change adds 116 flops: 64 entry bits, 2 in the history copy, 2 in the
compare stage, 16 in the counter, 16 in the result and 16 in the register. All
are scan flops.

Memories
--------

.. list-table::
   :header-rows: 1

   * - store
     - macros
     - organization
   * - record r
     - 7 x ``fakeram_256x128``
     - word w holds samples 21w to 21w + 20, sample 21w + i in bits 6i + 5 to
       6i, bits 127 and 126 zero. Macro w / 256, address w mod 256. 37,632
       samples
   * - decisions
     - 3 x ``fakeram_256x64``
     - b_k is bit k mod 64 of word k / 64, macro (k / 64) / 256, address
       (k / 64) mod 256. 563 words for 36,000 samples

Every macro is single port. A capture writes one word every 8.4 core cycles
into one record. A pass reads each record at one word per 10.5 cycles. The
decision store is updated in place: reads for the reference run ahead of the
writes, which follow behind the detector's latency, and the two take turns on
a macro. The kit's behavioural model of these macros ORs a write into the old
word, so the testbench and the sign-off simulations use our own model of each
macro (``tb/fakeram_256x128.v`` and ``tb/fakeram_256x64.v``).

Capture
-------

``rx_data`` and ``rx_frame`` are double data rate, center aligned to
``rx_clk``. Each edge carries two samples, ``rx_data[5:0]`` the earlier and
``rx_data[11:6]`` the later, and one frame bit. The first edge of a record,
rising or falling, carries samples 0 and 1, and each later edge the next two.

A capture is armed by command. The record starts with the first edge whose
frame bit is 1 after an edge whose frame bit was 0, both after arming, so a
capture armed while ``rx_frame`` is high waits for the next frame. It holds
the samples of every edge from there whose frame bit is 1, and ends at the
first edge whose frame bit is 0. It also ends when 37,632 samples are stored,
which sets the record's OVERRUN bit, and the rest of that frame is dropped.
The length ``LEN_r`` is the number of samples stored. A record holds whole
edges, so the length is even.

The rx side writes one 26-bit entry per ``rx_clk`` cycle into an 8-entry
asynchronous FIFO: the rising edge's 12 data bits and frame bit, then the
falling edge's. The core side reads the FIFO under a synchronized Gray write
pointer and packs 21 samples into each record word. Every arm and every reset
of either side runs a flush handshake before the next capture: the core asks,
the rx side clears its write pointer and acknowledges, and the core clears its
read pointer. No entry from before survives into a record.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - sinks
   * - ``core_clk``
     - 1.0 ns
     - SoC clock unit, scan mux, root gate at the die center
     - all core registers and all 24 macros
   * - ``rx_clk``
     - 1.6 ns (fastest zone)
     - front end, forwarded with the data, scan mux, root gate at the west
       edge
     - capture flops and the FIFO write side
   * - ``hclk``
     - 4.0 ns
     - AHB fabric, scan mux
     - register file
   * - ``scan_clk``
     - 10 ns
     - tester
     - every register, in shift mode

The four clocks are asynchronous to each other. The core and rx root gates are
opened by small always-on controllers on the ungated clock, between the mux
and the gate.

- The core gate opens for a pending command, a synchronized rx reset, a busy
  engine or the core's own reset. It closes 16 cycles after the engine is
  idle: sequencer done, nothing in flight, output FIFO empty with
  ``dec_valid`` low, decision write-back done, and every handshake (request,
  acknowledge, done, flush) back at rest.
- The rx gate opens while a capture is armed, while a flush is requested and
  while either domain is in reset, and it stays open until the rx side
  reports idle.

Inside the core domain, every datapath unit from the record readers to the
survivors moves on one registered advance enable, replicated per unit and
applied through clock gates. The enable of each of those gates is also forced
on during a core reset and during an abort, so that every gated register gets
a clock edge while its clear is asserted.

Root gate latency
~~~~~~~~~~~~~~~~~

Both gate enables are flops on the ungated clock, so each gate closes a fixed
number of its own clock edges after its domain goes idle, and stays closed
through the idle stretch that follows.

.. list-table::
   :header-rows: 1

   * - gate
     - enable falls
     - seen from the ports
   * - core
     - on the 17th core_clk edge after the engine goes idle
     - on the 21st core_clk edge after the hclk edge that sets STATUS.DONE,
       the 22nd at the latest. After an ``hresetn`` abort, on the 18th edge
       after ``dec_valid`` falls with the last beat
   * - rx
     - on the 4th rx_clk edge after the capture's arm drops
     - within 14 rx_clk cycles of the edge that ends the captured frame,
       before STATUS.DONE of that capture is set

After a reset the same counts start once the reset's flush and acknowledge
handshakes are done. An enable then stays low until the core accepts a
command, the capture side requests a flush, or ``core_rst_n`` or ``rx_rst_n``
falls. A RUN opens the core gate alone and a CAPTURE opens both. AHB reads,
other register writes, refused commands, ``hresetn``, the receive lanes and
``dec_ready`` leave both gates closed.

A request opens a closed gate on the next edge of its clock. A command that
finds the core gate closed therefore starts exactly one core_clk cycle later
than one that finds it open, for example one held open by an rx reset.

The edges of these latencies are exact as follows. No figure above depends
on them.

- A command's reference edge is the ``hclk`` edge that ends its CMD write's
  data phase, after the write's wait state. CMD is written and the request
  raised on that edge.
- The two synchronizer flops on the ungated core_clk take the request on the
  first and second core_clk edges after the reference edge, and the core
  gate's controller takes it on the third.
- The command finds the core gate open if the gate's enable has not fallen
  before that third edge, that is, if the edge on which it falls is the third
  edge or a later one. Otherwise the gate opens on the third edge and the
  command starts one cycle later.
- A command starts, for a RUN, on the core_clk edge on which ``dec_valid``
  first rises. Its latency is the number of core_clk edges after the
  reference edge up to that one, for a reference edge that lies clear of
  core_clk edges.
- Edges counted after an ``hclk`` edge, as in the table above, include a
  core_clk edge that coincides with it at the pins.

Crossings
~~~~~~~~~

- rx to core: the capture FIFO. Gray pointers cross through ``mrc_sync``, and
  the data is read under the synchronized pointer.
- hclk to core and back: each command is a four-phase request and acknowledge.
  The core copies the whole configuration into its own registers when it
  accepts a command. The AHB side is busy from the command write itself and
  refuses configuration writes until done. Status, lengths, offsets, the
  decision-change count (release 1.1) and the adapted coefficients are copied
  into hclk registers under a synchronized done event, while the core holds
  them still.
- core to rx: the capture arm, the flush request and the rx gate enable.

Resets
------

Registers reset synchronously, because the kit's scan flops have no
asynchronous reset. ``core_rst_n`` and ``rx_rst_n`` pass through
``mrc_reset_sync`` (asynchronous assert, two-stage release). Its output then
passes two plain flops on the ungated clock before it reaches any register or
gate enable, so that every register of the domain enters reset on one clock
edge. ``hresetn`` is synchronous to ``hclk`` in both directions, as the AHB
convention requires, and is used as it comes.

A reset of one domain alone does the following.

- ``core_rst_n``: the core domain resets, ``dec_valid`` goes low and the
  datapath, including any pairs held by a decoder stall, is cleared. The core
  reset is sticky: STATUS.CORE_READY stays 0 after the release until the AHB
  side has seen it, so a pulse shorter than an ``hclk`` period is not missed.
  The AHB side then drops an outstanding command and sets STATUS.ABORTED.
  After its reset the core accepts a request only once it has seen the request
  low, so an aborted command never runs. A command written while CORE_READY is
  0 is refused. The register file keeps its values, and CHANGES (release 1.1)
  keeps the count of the last completed RUN.
- ``rx_rst_n``: the rx domain resets. Both FIFO sides are flushed, and a
  capture in progress ends with its CAPTURE_ERR bit set and the length
  stored so far. A pass is not affected.
- ``hresetn``: the registers return to their defaults. The records count as
  empty: LEN_r is 0, and a RUN reads a record not captured since as zeros.
  The core sees the reset through one ``hclk`` flop and two core_clk flops and
  aborts to idle: the sequencer stops issuing and the datapath is cleared.
  The beats that the decoder link may still see are given in the interface
  (Where requests meet, ``hresetn`` during a command).

Modes
-----

``func``: ``test_mode`` and ``scan_en`` at 0, with ``core_clk``, ``rx_clk`` and
``hclk`` running. ``shift``: ``test_mode`` and ``scan_en`` at 1, with only
``scan_clk``. Each scan mux selects ``scan_clk`` when ``test_mode`` is 1, and
each root gate is forced open by ``test_mode`` on its test enable. There are
16 scan chains, stitched by the flow.

The 1.1 GHz grade (release 1.2)
-------------------------------

Release 1.2 is a grade of release 1.1 for an SoC whose clock unit runs at
1.1 GHz. It is the release 1.1 block, CHANGES included, with the same
function, die, pins and pin order, and it drops into the same slot. Only the
core period changes, from 1.0 ns to 0.909 ns, and with it every bound that is
one core period or counts from one. A 36,000-sample pass then takes about
16.4 us in place of 18 us.

Every other requirement holds as written: the ``rx_clk``, ``hclk`` and
``scan_clk`` rates, the clock uncertainties, the 5% OCV derate, the port
budgets in ns, the ``core_clk`` insertion (350 ps) and skew (80 ps), the lane
window (50 ps) and spread (40 ps), the idle ratio (15%), the SLVT share (28%),
the IR drop (3%), the outline, about 50,000 cells and a pass within 18,500
cycles. Rules given in cycles or in clock edges hold unchanged and take 9%
less time. These include the adaptation loop's limit of 6 cycles, met with
``LOOP_DELAY = 5``, the root gate latencies and the pass limit, which is now
16.8 us. A capture writes one record word every 9.2 core cycles in place of
8.4, which only adds margin.

Budgets
~~~~~~~

The decoder link's delays of 400 ps at the inputs and 450 ps at the outputs
are fixed in ns and count from the mean ``core_clk`` arrival at the port
registers. The block's part of each path therefore loses the whole 91 ps. A
stage of the adaptation loop, like any core register-to-register path, has
the period less the 30 ps setup uncertainty. The 5% OCV derate and the flop's
setup time come out of that as well.

The crossings in all four directions and the wires from ``core_rst_n`` and
``rx_rst_n`` to their synchronizers are bounded at one core period. The bound
must follow the period, because it keeps the Gray pointer bits within one core
cycle of each other. A parent's share of the reset bound is the bound less
the block's own wire to the synchronizers. Release 1.1's integration notes
gave it as under 800 ps, 91 ps more than the grade allows on that basis. The
parent check of the grade's views (run r20) measures the block's own part at
up to 249.2 ps for ``core_rst_n`` and 180.9 ps for ``rx_rst_n`` at SS, so a
parent keeps its part under 650 and 720 ps.

.. list-table::
   :header-rows: 1

   * - budget
     - release 1.1 (ps)
     - release 1.2 (ps)
   * - ``core_clk`` period
     - 1,000
     - 909
   * - core stage, period less setup uncertainty (adaptation loop included)
     - 970
     - 879
   * - decoder link input path inside the block, period less 400 ps
     - 600
     - 509
   * - decoder link output path inside the block, period less 450 ps
     - 550
     - 459
   * - crossings, all four directions (``set_max_delay``)
     - 1,000
     - 909
   * - ``core_rst_n`` and ``rx_rst_n`` to the synchronizers
     - 1,000
     - 909
   * - a parent's share of the reset bound
     - under 800 (release 1.1's notes)
     - under 650 (``core_rst_n``), 720 (``rx_rst_n``)

The adaptation loop (five stages) and the Viterbi add-compare-select (one
cycle) are recursions and must close without a new register stage, because
one would change the loop delay or the detector. Logic may move between their
existing stages, and their cones take the first share of the SLVT budget. A
new register stage is open only to feed-forward paths, such as the aligner,
the branch metrics and the sequencer, and must leave the behaviour at the
ports unchanged.

SLVT budget
~~~~~~~~~~~

We hold SLVT to 10% of the cells, about 5,000 of the planned 50,000, well
under the 28% that the requirement allows. Release 1.1 has 1.3% (658 of
50,583 cells, run r16). Two costs set the budget.

- Hold. An SLVT cell shortens every path through it, the short ones included.
  Release 1.1 keeps +13.4 ps of hold at FF against the 10 ps aim and already
  has 5,818 hold delay cells (run r16). SLVT on a cone with short branches
  brings hold repair cells back, and with them more cells and more leakage.
  SLVT therefore goes only to cones that stay critical at SS.
- Idle power. An SLVT cell leaks about ten times an LVT cell at TT, while the
  full-load power rises with the clock, by a factor of about 1.1.

To bound the idle ratio we take all of the release 1.1 idle power as leakage,
spread evenly over the cells. In units of an LVT cell's leakage, a cell then
leaks 0.987 + 0.013 x 10 = 1.117 on average in release 1.1 and
0.90 + 0.10 x 10 = 1.90 at the budget, 1.70 times as much. The idle power
becomes at most 0.5063 x 1.70 = 0.861 mW. This bound holds because the part of
the idle power that is the always-on clock grows only by 1.1. Full load
becomes 13.2149 x 1.1 = 14.54 mW, and its own rise in leakage is left out,
which only overstates the ratio. The release 1.1 figures are from ``make
idle-ratio`` of run r17 on the macros' typical-only views. They and everything
derived from them are estimates.

.. list-table::
   :header-rows: 1

   * - case
     - SLVT share
     - leakage per cell (LVT = 1)
     - idle (mW)
     - full load (mW)
     - idle ratio
   * - release 1.1, run r17
     - 1.3%
     - 1.117
     - 0.5063
     - 13.2149
     - 3.83%
   * - release 1.2 at the budget, bound
     - 10%
     - 1.90
     - 0.861 or less
     - 14.54
     - 5.9% or less
   * - release 1.2 at the requirement's limit, bound
     - 28%
     - 3.52
     - 1.60 or less
     - 14.54
     - 11.0% or less

At the budget the idle ratio stays far under 15% even on this bound, while
the full 28% would spend most of the margin.

Build
~~~~~

The grade is built by ``make 1g1`` in ``build/1g1`` from the release 1.1
sources, through the same flow scripts. Its settings (``flow/grade_1g1.tcl``)
keep the release 1.1 die, 347.274 x 218.700 um, and the pins as drawn in the
release 1.1 final DEF. Its constraints (``mrc_1g1_func.sdc``,
``mrc_1g1_shift.sdc`` and ``mrc_1g1_flow.sdc``) set the core period to 909 ps
and source the release 1.1 mode files, whose crossing and reset bounds take
one core period. Releases 1.0 and 1.1 keep 1,000 ps.

The grade's design description is written at build time from that of release
1.1, with ``core_clk`` at 0.909 ns. The bench, gate-level and power runs of the
sign-off and ``make idle-ratio`` take the period from it. The idle-ratio check
prints the period of its SDC and that of its simulations, and fails when they
differ. The sign-off configuration is ``mrc-1g1`` (``signoff/mrc_1g1.toml``).

A parent built for release 1.1 must take the grade unchanged, pin windows
included. The router keeps the release 1.1 pin windows free with routing
blockages over them, and ``make 1g1-views`` compares the grade's LEF abstract
with that of release 1.1 and fails on any difference.

Revision B of the 1.1 GHz grade (release 1.3)
---------------------------------------------

Release 1.3 is revision B of the grade (configuration ``mrc-1g1b``, built by
``make 1g1b``). It has the grade's RTL, constraints and 0.909 ns period, and
keeps release 1.1's die, pins, pin order and LEF abstract. Only the layout is
new. It recovers most of the grade's hold padding at its causes and carries
spare cells. SRAM figures below are estimates, because the macros have
typical-only timing models.

Hold padding
~~~~~~~~~~~~

The grade's layout (run r20) has 6,334 hold delay cells, 11.7% of its 54,362
placed cells. Run r26 counted 3,980 at scan inputs (2,052 for margin and
1,915 for stitch order), 1,367 at SRAM inputs, 794 at flop data inputs and
193 elsewhere. More than half came from the ECO rounds, which repaired flops
to 16 ps and gave the SRAM clock pins 25 ps of hold uncertainty.

Those margins covered a gap between two extractions. On r20 the flow read up
to 4 ps more hold than the sign-off at the worst flop inputs and 7.3 ps more
at the worst SRAM write input (run r27). The router's extractor and
OpenROAD's, which the sign-off runs, compute different parasitics from the
same layout, rules file and via resistances (run r28). With
``extract_as_signoff``, which revision B sets, the flow's timing on extracted
wires (both ECO rounds, the final reports and ``check-final``) and the
hand-off SPEF take OpenROAD's extraction of the stage's DEF. The flow's SPEF
then equals the sign-off's on every net.

The chains are stitched again after the tree (``scan_restitch``). Within a
clock leaf the flops follow decreasing early clock arrival with ``test_mode``
at 1, so that a capture flop is clocked no later than its launch flop where
the order allows. Where it does not, 446 stitches go into a later-clocked
flop. The leaves are taken in place order, because ordering across them cost
109 ps of setup through long scan branches on functional nets. Domains, edges,
the 12 lockup latches, the 16 balanced chains and the scan ports are as in the
grade. After the tree the grade had 2,031 hold cells and revision B has 1,100.

Hold margins
~~~~~~~~~~~~

Each endpoint class is repaired to the sign-off's hold goal at FF (10 ps in
both modes), plus the gap left between the flow's timing and the sign-off's,
plus the loss of the ECO's delay cells between its global and detailed
routes. The gap is 0 on the parasitics and 1.4 ps at input-port paths in mode
shift, because the port budgets are taken from the clock arrivals when the
SDC is read. The loss was 0.8 ps at flops and 0.7 ps at SRAM inputs in the first
ECO round of layout b6 and none on the final layout b7 (run r29), and the
second round mends it. At SRAM inputs it reached 1.8 ps on
layout b4, and we allow 2.0 ps. Margins are rounded up to the next 0.5 ps.

.. list-table::
   :header-rows: 1

   * - endpoint class
     - gap (ps)
     - loss (ps)
     - margin (ps)
   * - flop data and scan inputs
     - 1.4
     - 0
     - 11.5
   * - SRAM inputs (estimate)
     - 1.4
     - 2.0
     - 13.5

The ECO repairs to ``eco_hold_margin``, 11.5 ps. Note that
``eco_macro_hold_uncertainty`` replaces the clock's 10 ps of hold uncertainty
at the 24 SRAM clock pins and does not add to it. It is set to 12.0 ps, and a
repair to 11.5 ps there leaves 13.5 ps against the clock's 10 ps. A trial
layout (b5) set it to 2.0 ps, meant as 2.0 ps more, and left the SRAM inputs
at +4.3 ps at sign-off. The last ECO round fails below the 10 ps goal
(``eco_hold_goal``), not below 0.

Spare cells
~~~~~~~~~~~

Spare cells serve no function in the signed-off netlist. They are there so
that a fault found after mask can be fixed by a change to metal alone, and
they are not part of the planned count of about 50,000 cells. Forty-nine
groups are placed on a 30 um grid over the standard-cell rows (the centre band
and the gaps between macros), and fixed after the flop swap and before global
placement. A group contains two INVx2, two NAND2x1, two NOR2x1, one AOI22x1,
one BUFx2 and one DFFHQNx1 (a plain flop), with two TIELOx1 tie cells, which
is 11 cells and 1.06 um2. Each input, the flop's clock and data included, is
held low by a tie cell of its group, and each output is open. In all the
spares are 539 cells and 52.2 um2, about 1.1% of the 50,169 placed cells.
All rows lie within 18.1 um of a group centre, against a bound of 30 um.
The cells are named ``spare_*``, and ``spare_pattern`` names them for the
flop swap, the stitch, the excluded-flop list and the chain rule. The
sign-off's structure and equivalence items pass with them and need no entry.

Budgets
~~~~~~~

We bound the hold delay cells at 3,200, about half of r20's 6,334. The first
route (r05) had 2,248 and r10 had 2,871, before the hold margin was raised.
``check-final`` judges the count by its rule hold_cells (``hold_cell_limit``),
and revision B's layout of run r29 has 1,861. The locked goal for cell area is
7,700 um2 with the spares, against r20's 7,745.7 um2, and about 98 um2 must
therefore be recovered. At 0.058 to 0.102 um2 a delay cell, that is 960 to
1,690 cells, and revision B has about 4,470 fewer than r20.

Every change to a common script is switched by a setting whose default keeps
releases 1.0, 1.1 and 1.2 byte for byte (final DEFs 4173b7aa, f9e19802 and
3d48b97b), and every new bound is set in ``flow/grade_1g1b.tcl`` alone.
``make signoff-1g1b`` runs ``mrc-1g1b`` beside the project's own checks, and
the release run r30 judged all four configurations, SIGNOFF PASS each.

CMD reads and the fix level in ID (metal fix B1, release 1.4)
-------------------------------------------------------------

Release 1.4 is metal fix B1 (ECO 2), the first change to revision B's layout
made in metal alone. Revision B is the grade's production layout, and its base
layers are now taken as fixed, so a later change to it uses the spare cells
that it carries. The fix is built by ``make eco2`` and signed off as
``mrc-eco2``.

The SoC's debug port reads every mapped register of a block in turn and stops
at the first ERROR response. Up to release 1.3, CMD at 0x004 is write-only and
answers a read with ERROR, so a dump of the block never reaches STATUS and the
registers after it. Firmware must also be able to tell a part with the fix
from one without it.

Function
~~~~~~~~

- A read of CMD (0x004) with ``hsize`` 2 gives OKAY with 0 and no wait state,
  as every other readable register does. A CMD read with another ``hsize`` or
  an unaligned address still gives the two-cycle ERROR, as at every address.
- A CMD read never sets STATUS.REFUSED, and it never starts, refuses or
  disturbs a command. It may come at any time, for example while BUSY is 1,
  in the cycle after a CMD write's response, while the core or rx domain is
  in reset, and in the first cycle after ``core_rst_n``, ``rx_rst_n`` or
  ``hresetn`` rises.
- A CMD write is unchanged. It takes one wait state and gives OKAY or ERROR,
  and a refused command sets REFUSED as before.
- ID[7:0] is the fix level of the register file. It is 0x01 in releases 1.0
  to 1.3 and 0x02 from release 1.4, so ID reads 0x4D524302. ID[31:8] stays
  0x4D5243.

The fix level does not tell release 1.0 from release 1.1. Both read 0x01, and
they differ at 0x02C, which gives ERROR on release 1.0 and OKAY on release
1.1.

Ports, every other register, the beats, throughput, interrupts and the root
gates stay as in release 1.3, and so do the die, the pins, their order, the
LEF abstract, the constraints and the 0.909 ns core period.

In the RTL the change is two lines of the register file. The CMD read term
``(~hwrite & sel_cmd)`` leaves the address-phase error ``early_error``, and
``ID_VALUE`` becomes 0x4D524302. These lines and the testbench's new checks
are one patch on top of release 1.1's sources, which make applies to a copy
(`Functional ECOs <../eco/README.rst>`__, Metal fix B1). The reference model
answers no bus transfer and does not change. The synthesized patched copy is
the reference netlist for the sign-off's equivalence, and the layout itself
is never synthesized again.

The edit
~~~~~~~~

The fix is a scripted stage on revision B's final database, the final DEF of
run r29, which make checks by its hash before it starts. The edit is written
first as next-state equations of the outputs that change. Here error_D,
ready_D, hrdata1_D and hrdata0_D are the functions that r29's netlist gives
them, error and ready are the response flops behind ``hresp`` and
``hreadyout``, take is ``hsel & hready & htrans[1]`` and W0 is the decode of
data_word = 0::

    m          = response_ready & take & sel_cmd & address_ok & ~hwrite
    error     <= error_D & ~m
    ready     <= ready_D | m
    hrdata[1]  = hrdata1_D | (hrdata0_D & W0)
    hrdata[0]  = hrdata0_D & ~W0

Both response flops must change. For a legal CMD transfer the ready flop's
next state is 0 for a read (the first cycle of its ERROR) and for a write (its
wait state), so a cut of the error term alone would answer a CMD read with a
one-cycle ERROR, which AHB-Lite forbids. The response_ready factor holds m at
0 in a CMD write's wait state and in both cycles of an ERROR. The edit
therefore equals the patched RTL in every state, illegal bus inputs included.

ID bit 1 is 0 up to release 1.3, so no logic for word 0 drives ``hrdata[1]``
and the decode has to be joined to it. W0 is not limited to OKAY reads,
because the RTL drives ID on ``hrdata`` also in the ERROR to an unaligned read
of 0x002. The port nets ``hrdata[1:0]`` end on M5 pins, so the change is made
ahead of their output buffers.

The script finds the nets that it reuses by the function that each computes,
which it simulates over random values of the register file's ports and
registers. ``make eco2-dry-run`` lists these nets, the spares and the layers
of every changed net before anything is cut or routed.

.. list-table::
   :header-rows: 1

   * - function
     - net in r29
     - use
   * - ``sel_cmd``
     - ``u_regs._1068_``
     - term of m
   * - ``~address_ok``
     - ``u_regs._1079_``
     - term of m
   * - ``hwrite``
     - ``net5394``, after the input buffer
     - term of m
   * - ``~(response_ready & take)``
     - ``u_regs._0773_``
     - term of m
   * - data_word = 0
     - ``_2591_``
     - W0
   * - error_D
     - ``net6603``, after the error flop's hold buffer
     - old driver of the error flop
   * - ready_D
     - ``u_regs._1083_``
     - old driver of the ready flop
   * - hrdata0_D
     - ``net5438``
     - old driver of the ``hrdata[0]`` output buffer
   * - hrdata1_D
     - ``net5449``
     - old driver of the ``hrdata[1]`` output buffer

Spare cells of the fix
~~~~~~~~~~~~~~~~~~~~~~

The new logic is built from 12 of the 539 spare cells, taken from the groups
nearest the response flops and the ``hrdata`` output buffers. No flop is
needed. The groups have no tie-high cell, so an AOI22x1 with its inputs paired
serves as a NOR2.

.. list-table::
   :header-rows: 1

   * - group
     - site
     - cells used
   * - g27
     - 8.4 um from the response flops
     - ``nor0``, ``nor1`` (NOR2x1), ``nand0`` (NAND2x1), ``inv0``, ``inv1``
       (INVx2), ``aoi0`` (AOI22x1 as a NOR2), ``buf0`` (BUFx2)
   * - g42
     -
     - ``nor0`` (NOR2x1)
   * - g32
     - nearest the ``hrdata`` output buffers
     - ``inv0``, ``inv1`` (INVx2), ``nor0`` (NOR2x1), ``aoi0`` (AOI22x1)

Each used spare input is lifted from its tie net and joined to the function,
and the old connection is cut. Every unused spare keeps each input on a tie
net and each output open. The list stands in ``flow/eco2.tcl``
(``eco_spares_used``), which the floorplan check's spare rule reads, and the
edit stops if its own pick differs from it.

No cell is added, removed, moved or resized, fill included, and no spare
changes its master or place. Hold can therefore be mended only with spare
buffers or inverter pairs. The BUFx2 of group g27 delays m into the error
flop, because without it the new term reached the flop ahead of the flop's
old hold buffer. Hold there was 9.7 ps on the first trial and 29.6 ps with
the buffer (run r31).

Routing
~~~~~~~

The fix changes 24 nets: 11 new nets, 10 reused or old-driver nets that gain
branches, and 3 spare tie nets that are only cut. A net routed afresh would
lose any segment it has on M5 to M7, and the router, left to itself, also
moves neighbouring wires and the ``core_clk`` trunk on M6 and M7. We therefore
keep the wiring of every changed net, and cut only the stub that served a
moved pin, back to the nearest branch or long segment: the D-pin stubs on
M2 and M3, the output-buffer stubs on M1 to M4 with the M4 segment kept,
and the tie-net drops to the lifted pins. No cut reaches M5 or above.

The changed nets are routed in a scratch layout in which every other net is
held as special wiring. A net that gains pins is routed as a branch to a
block pin drawn over one of its own M2 to M4 segments near the new pins, and
the branch is spliced back into the DEF. All added wiring is on M1 to M4 and
V1 to V3, so the fix needs new masks for those seven layers alone.

Timing
~~~~~~

Every new path is in the ``hclk`` domain. The paths run from ``haddr``,
``hsize``, ``htrans``, ``hsel``, ``hwrite`` and ``hready`` and from the
response_ready flop to the response flops, and from the data-phase flops
(data_word) to ``hrdata``. In mode func an input path keeps the 4.0 ns period
less the 1.8 ns input delay and 120 ps of setup uncertainty, about 2.08 ns,
and an output path less the 2.0 ns output delay, about 1.88 ns. In mode shift
the register file's flops run on ``scan_clk`` with the shift mode's port
budgets.

Sign-off
~~~~~~~~

``mrc-eco2`` (``signoff/mrc_eco2.toml``) includes revision B's locked limits
and judges the patched copy with its design description at 0.909 ns. Its
[frozen] table holds the base layers, ports, pins, pin order, outline and
clock tree to revision B's final DEF, and M5 to M7 with V4 to V6 unchanged.
Its goals are setup at SS and hold at FF of +10 ps or better in both modes,
no cell added, removed, moved or resized, and at most 100 rerouted nets.
``make signoff`` runs it after the four earlier configurations. Releases 1.0
to 1.3 stay buildable, with their final DEFs unchanged.

Derivative T, a tall outline (release 2.0)
------------------------------------------

Release 2.0 (configuration ``mrc-tall``, built by ``make tall``) places the
engine in a second SoC's slot, 1.6 times as high as it is wide, with the
analog front end to the south, the LDPC decoder to the north and the AHB
fabric to the west. Its function is release 1.4's, and firmware cannot tell
the two apart by their registers (ID reads 0x4D524302 in both). Its timing is
release 1.0's at 1.0 ns: the same clocks, uncertainties, port budgets, modes,
crossings and reset bounds (``constraints/mrc_func.sdc`` and
``mrc_shift.sdc``). It is a new layout, not a change to an earlier one, and
uses revision B's methods (Revision B of the 1.1 GHz grade) from its first
run. SRAM figures are estimates, because the macros have typical-only timing
models.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 217.944 by 348.570 um (75,969 um2, 1.599 times as high as wide),
with a core of 3,956 sites by 1,275 rows inside 2.16 um margins.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - ports
     - span and layer
   * - receive
     - south, from the die's centre line east
     - ``rx_rst_n``, ``rx_data[5:0]``, ``rx_clk``, ``rx_data[11:6]``,
       ``rx_frame``, in that order
     - 108.972 to 123.756 um at 1.056 um, M5
   * - decoder
     - north, from the die's centre line east
     - ``dec_ready``, ``dec_valid``, ``dec_first``, ``dec_last``,
       ``dec_decision[1:0]``, ``dec_sample[15:0]``, in that order
     - 108.972 to 131.148 um at 1.056 um, M5
   * - AHB-Lite
     - west
     - ``h*``, ``irq``
     - 119.3 to 229.3 um, M4
   * - core and test
     - east
     - ``core_clk`` at mid-height; ``scan_in``, ``scan_clk`` and ``scan_en``
       below it; ``scan_out``, ``core_rst_n`` and ``test_mode`` above it
     - 142.8 to 205.8 um, M4

The receive and decoder pins reach 0.168 um into the die, so that a parent's
via stack from above lands on an M8 track inside the pin on either edge.

Floorplan
~~~~~~~~~

The data flow runs south to north: the capture by the receive pins at the
south end of the band, the record store and readers at mid-height, and the
detector, the decision store and the output unit by the decoder pins. The
aligner, the equalizer and the adaptation are left to the placer, which puts
the equalizer and adaptation just south of mid-height and the aligner just
north of it (run r35). The macros stand upright (R0, MY, MX or R180) in six
columns, four on the west side and two on the east, each column filled from
the south edge and from the north edge so that any spare height is left at
mid-height. Each bank's seven macros stand around one channel, four in the
pair's outer column and three in its inner column, with their pins facing
the channel. The three decision macros take the north end of the two columns
that face the band, turned to face it.

The channels are 18.38 um between the macros, which leaves rows of 16.2 um
between the halos. The band runs from 106.900 to 163.944 um (57.0 um, against
release 1.0's 46.4 um). In each channel the bank's logic (its bus register,
flops and read mux) stands in a box centred at mid-height and the record
reader in a box above it. The rest of the channel holds only spare cells and
the buffers that later steps put there. Only the reader's samples, the
capture's write bus and the bank's controls cross the columns, on M6. The
register file stands in a region at the band's west side by mid-height, so
that only the AHB wires cross the west columns. Each figure is in the
floorplan document (Derivative T).

Clocking
~~~~~~~~

``core_clk`` enters at mid-height on the east edge and runs 77 um to its mux
and root gate on the band's centre line at mid-height, which the flow places
and holds. The mux and gate are the kit's fast AO22x2 and ICGx4
(``clock_root_masters``), since the slow AO22x2 and ICGx2 took 83 ps there
against 59 ps (run r33). The macros' clock pins point toward mid-height, and
each macro's clock driver stands on its channel's rows beside the pin. The
receive mux and root gate stand at the band's south end by ``rx_clk``, and
the AHB clock mux at the band's west edge level with ``hclk``. The bounds
are release 1.0's: ``core_clk`` insertion at most 350 ps at SS with the root
gates, and skew at most 80 ps at SS and FF over the flops, the always-on
flops and the SRAM clock pins.

Methods and bounds
~~~~~~~~~~~~~~~~~~

Timing on extracted wires reads OpenROAD's extraction, the chains are
stitched again after the tree by leaf and place, and the spare groups are
revision B's, on a 30 um grid over every row with every row within 30 um of
a group. The hold margins are revision B's by endpoint class, with 2 ps more
hold uncertainty at the SRAM clock pins (14 ps), because the bank's write
data reach its macros over nets of up to 170 um. The last ECO round fails
below the 10 ps hold goal, and check-final bounds the hold delay cells at
3,200.

``mrc-tall`` (``signoff/mrc_tall.toml``) includes the locked limits of the
tall slot: release 1.0's limits at 1.0 ns, at most 18,500 bench cycles a
pass, a die of at most 76,000 um2 with a height over width of 1.57 to 1.63,
and a cell area of at most 7,500 um2 with the spare cells. Its goals are
setup at SS and hold at FF of +10 ps or better in both modes. ``make
signoff`` runs it after the five earlier configurations, and releases 1.0
to 1.4 stay buildable with their final DEFs unchanged.
