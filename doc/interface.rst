Crowthorne-MRC interface
========================

This is what is seen at the ports and registers of ``mrc``. It is meant to be
verified from: every outcome below is exact unless it says that the order is
free. Release 2.0 (derivative T, a new layout for a tall slot) has release
1.4's ports, registers and behaviour exactly, so firmware cannot tell the
two apart by their registers. Its pins lie on other edges (integration
notes, Derivative T).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - use
   * - ``rx_clk``
     - in
     - 1
     -
     - west
     - forwarded sample clock, up to 625 MHz
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - west
     - rx domain reset, active low
   * - ``rx_data``
     - in
     - 12
     - rx_clk, both edges
     - west
     - two 6-bit ADC codes per edge, [5:0] the earlier
   * - ``rx_frame``
     - in
     - 1
     - rx_clk, both edges
     - west
     - high while the edge's samples belong to the sector
   * - ``hclk``
     - in
     - 1
     -
     - north
     - AHB clock, 250 MHz
   * - ``hresetn``
     - in
     - 1
     - hclk
     - north
     - AHB reset, active low, released synchronously
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``,
       ``hready``
     - in
     -
     - hclk
     - north
     - AHB-Lite subordinate inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk
     - north
     - AHB-Lite subordinate outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - north
     - interrupt, level, active high
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core domain reset, active low
   * - ``dec_ready``
     - in
     - 1
     - core_clk
     - east
     - decoder accepts a beat
   * - ``dec_valid``
     - out
     - 1
     - core_clk
     - east
     - a beat is offered
   * - ``dec_sample[15:0]``
     - out
     - 16
     - core_clk
     - east
     - [7:0] y[2n], [15:8] y[2n+1], signed
   * - ``dec_decision[1:0]``
     - out
     - 2
     - core_clk
     - east
     - [0] b_2n, [1] b_2n+1
   * - ``dec_first``, ``dec_last``
     - out
     - 1
     - core_clk
     - east
     - first and last beat of a pass
   * - ``scan_clk``
     - in
     - 1
     -
     - south
     - scan shift clock
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - south
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - selects scan_clk and opens the root gates, 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - scan_clk
     - south
     - chain ends. The outputs are tied low in the RTL and connected by
       the flow

Receive lanes
-------------

Each lane is valid from 250 ps before to 250 ps after each ``rx_clk`` edge at
the pins. ``rx_frame`` is sampled on both edges with its samples. A frame
may start on either edge. Which samples each edge carries, and the other
capture rules, are in the specification's Capture section.

Decoder link
------------

A beat transfers on a rising edge of ``core_clk`` where ``dec_valid`` and
``dec_ready`` are both 1. ``dec_valid`` never waits for ``dec_ready``, and once
1 it stays 1, with the beat unchanged, until the beat transfers. The only
exception is ``core_rst_n``, which drops ``dec_valid`` within four
``core_clk`` edges of its assertion and discards the beat. Beats of one pass
come in order, n = 0 to N/2 - 1, and passes follow each other in order. The
beats are the same whatever the timing of ``dec_ready``.

AHB-Lite
--------

Only single 32-bit transfers are supported (``hsize`` = 2). ``hburst`` and
``hprot`` are ignored, and a burst is taken as a series of single transfers.
A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are 1. An
OKAY transfer has no wait state. The exception is a write to CMD, which takes
one wait state before its response, OKAY or ERROR. An ERROR response takes
two cycles, the first with ``hreadyout`` 0, as the protocol requires, and the
write is dropped. The following give ERROR:

- ``hsize`` other than 2, or an address that is not word aligned. These two
  cases give ERROR at once, without the wait state of a CMD write, and set no
  STATUS bit
- an address not in the map below, read or write. In release 1.0 this
  includes 0x02C, which release 1.1 maps to CHANGES
- a write to a read-only register
- a write to CONFIG, ALIGN, TARGET or a COEF register while STATUS.BUSY is 1
- a command that is refused (see CMD), which also sets STATUS.REFUSED

From the first ``hclk`` edge that samples ``hresetn`` at 0 until it rises,
``hreadyout`` is 1 and ``hresp`` is 0. In the cycle in which ``hresetn``
falls, they still show the response in progress. The register file takes a
transfer in the first cycle after ``hresetn`` rises.

Registers
---------

Offsets are byte addresses in ``haddr[11:0]``. Unlisted bits read 0 and are
ignored on write.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4D524302 (0x4D524301 before release 1.4)
     - identification. [31:8] 0x4D5243. [7:0] the register file's fix level,
       0x01 in releases 1.0 to 1.3 and 0x02 from release 1.4. Releases 1.0
       and 1.1 both read 0x01 and differ at 0x02C, which gives ERROR on 1.0
       and OKAY on 1.1. Release 2.0 (derivative T) reads 0x4D524302 as
       release 1.4 does
   * - 0x004
     - CMD
     - WO, reads 0 from release 1.4
     -
     - [1:0] OP: 1 CAPTURE, 2 RUN, other values refused. [5:4] RECORD, used
       by CAPTURE alone, which refuses 3. From release 1.4 a read with
       ``hsize`` 2 gives OKAY with 0 and no wait state. Releases 1.0 to 1.3
       answer it with ERROR. A read with another ``hsize`` or an unaligned
       address gives ERROR in every release
   * - 0x008
     - STATUS
     - RO, W1C
     - 0x0
     - [0] BUSY, [1] CORE_READY, [4] DONE, [5] ABORTED, [6] REFUSED,
       [10:8] CAPTURE_ERR per record. Bits 4 to 10 are cleared by writing 1
   * - 0x00C
     - IRQ_EN
     - RW
     - 0x0
     - [0] DONE, [1] ABORTED, [2] REFUSED, [3] CAPTURE_ERR (any record)
   * - 0x010
     - CONFIG
     - RW
     - 0x403
     - [2:0] PASSES, giving PASSES + 1 passes. [10:8] STEP
   * - 0x014
     - ALIGN
     - RW
     - 0x02000000
     - [15:0] START sample. [26:16] PAIRS, the window's length in pairs.
       PAIRS = 0 gives offsets 0 without a search
   * - 0x018
     - TARGET
     - RW
     - 0x08101008
     - [7:0] g0, [15:8] g1, [23:16] g2, [31:24] g3, each signed
   * - 0x01C
     - OFFSETS
     - RO
     - 0x0
     - [4:0] d_0, [12:8] d_2, signed, from the last RUN
   * - 0x020, 0x024, 0x028
     - LEN0 to LEN2
     - RO
     - 0x0
     - [15:0] LEN_r in samples, [16] OVERRUN, from the last capture of r
   * - 0x02C
     - CHANGES
     - RO
     - 0x0
     - [15:0] COUNT, the decisions changed by the last pass of the last
       completed RUN. Added in release 1.1
   * - 0x100 + 0x40 r + 4 j
     - COEF r j
     - RW
     - 0x1000 for r = 1, j = TAPS/2, else 0
     - [15:0] accumulator A[r][j], signed. Reads give it sign-extended.
       j runs from 0 to TAPS - 1

STATUS.BUSY is 1 from the CMD write that starts a command until the AHB side
has seen the core's done event. CORE_READY is 0 during a core reset and until
the AHB side has acknowledged it. BUSY falls on the ``hclk`` edge that sets
DONE or ABORTED.

CORE_READY falls on the second ``hclk`` edge after ``core_rst_n`` falls. A CMD
write whose wait state ends before then is taken, and then dropped with
ABORTED. One whose wait state ends on that edge is refused. CORE_READY rises
within 5 core_clk and 6 ``hclk`` cycles after ``core_rst_n`` rises.

``irq`` is 1 while any STATUS bit enabled in IRQ_EN is 1.

Decision changes
~~~~~~~~~~~~~~~~

CHANGES is added in release 1.1. COUNT is the number of samples k in
0 .. N-1 whose decision b_k in the last pass of the last completed RUN differs
from b_k in the pass before it. The count is defined in the specification's
Decision changes section. The register changes only as follows.

.. list-table::
   :header-rows: 1

   * - event
     - CHANGES afterwards
   * - DONE of a RUN with CONFIG.PASSES of 1 or more
     - the count of that RUN
   * - DONE of a RUN with CONFIG.PASSES = 0
     - 0
   * - ``hresetn``, including one that aborts a RUN
     - 0
   * - any other event, among them CAPTURE, ``core_rst_n``, ``rx_rst_n`` and
       a write to 0x02C, which gives ERROR
     - unchanged

A read of 0x02C gives OKAY with no wait state, like every other readable
register. Release 1.0 answers the same read with ERROR.

Commands
~~~~~~~~

CAPTURE arms a capture of record RECORD. It ends at the end of the capture
(the frame's falling edge, an overrun or an rx reset) and then sets DONE and
updates LEN_r. RUN aligns the records, runs the passes and ends when the last
pass's last beat has transferred and its decisions are written. It then sets
DONE, updates OFFSETS and, from release 1.1, CHANGES, and copies the adapted
accumulators into the COEF registers. These registers and STATUS.DONE change
on the same ``hclk`` edge, and ``irq`` rises on it when its cause is enabled.

DONE follows the ``rx_clk`` edge that ends a captured record within 1
``rx_clk``, 14 core_clk and 3 ``hclk`` cycles, and the transfer of a RUN's
last beat within 7 core_clk and 3 ``hclk`` cycles. These bounds, and that of
CORE_READY under Registers, count the synchronizer stages of the RTL. A
synchronizer that resolves late adds one edge of its clock, so a firmware
time-out allows one more cycle of each clock.

A command's timing counts from the ``hclk`` edge that ends its CMD write's
data phase, after the wait state: CMD is written on that edge. The first
beat of a RUN follows it after a number of core_clk edges that depends on
ALIGN.PAIRS and on the offsets that the search finds. For the same
configuration and records it is one edge more when the command finds the core
root gate closed. The specification's Root gate latency section gives the
edges on which the gate closes and on which a command's request reaches it.

A command is refused, with ERROR and STATUS.REFUSED, when BUSY is 1, when
CORE_READY is 0, when OP is not valid, when a CAPTURE names RECORD 3, or for
RUN when LEN1 is 0.

Where requests meet
-------------------

The rows that name CHANGES were added in release 1.1, and those that name a
read of CMD in release 1.4.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - configuration write in the cycles right after a CMD write
     - ERROR, the register keeps its value, and the run uses the values from
       before the CMD write
   * - CMD write while BUSY
     - refused, the running command is not affected
   * - CMD write while CORE_READY is 0, or a CMD write whose address phase
       is taken on the first ``hclk`` edge after ``core_rst_n`` rises
     - refused
   * - AHB transfer in the first cycle after ``hresetn`` rises
     - taken normally
   * - ``core_rst_n`` during a command
     - the command is dropped, BUSY falls and ABORTED is set, DONE is not
       set. No beat of it comes out after the reset, not even one held in
       the pipeline by a decoder stall
   * - ``hresetn`` during a command
     - registers return to defaults. The core aborts to idle. Beats may
       still be offered up to the third core_clk edge after the ``hclk``
       edge that first samples ``hresetn`` at 0. The last of them transfers
       when ``dec_ready`` allows, and no beat follows it
   * - ``rx_rst_n`` during a capture
     - the capture ends with CAPTURE_ERR set for its record, LEN_r gives the
       samples stored, and DONE is set
   * - CAPTURE whose CMD write ends while ``rx_rst_n`` is 0, or within four
       ``rx_clk`` cycles after it rises
     - the capture ends at once with CAPTURE_ERR set, LEN_r 0 and DONE.
       Within the four cycles it may instead run normally
   * - ``rx_rst_n`` during a RUN
     - no effect on the run
   * - capture armed while ``rx_frame`` is 1
     - the record starts with the next frame, after ``rx_frame`` has been 0
   * - frame longer than 37,632 samples
     - the record holds the first 37,632, OVERRUN is set, and the rest is
       dropped. A later capture starts clean
   * - COEF write and a RUN's copy-back
     - cannot meet: COEF writes are refused while BUSY
   * - W1C write to STATUS in the same cycle as an event setting that bit
     - the bit ends set
   * - ``dec_ready`` low across the end of the last pass
     - DONE waits for the last beat's transfer, and the core clock stays on
       until it has transferred
   * - read of CHANGES whose data phase is the ``hclk`` cycle that ends with
       a RUN's done copy
     - OKAY with the previous count, just as a read of STATUS in that cycle
       gives DONE as it was. A read in any later cycle gives the new count
   * - write to CHANGES in the cycle of a RUN's done copy
     - ERROR, and the copy is made
   * - ``hresetn`` during a RUN, or after the core has finished the RUN but
       before the register file has taken its done event
     - CHANGES is 0 and no copy follows. DONE is not set, and the count of
       that RUN is lost, as are its offsets
   * - ``core_rst_n`` during a RUN, in any pass or after the last pass but
       before the done copy
     - CHANGES keeps the count of the last completed RUN. The next RUN's DONE
       replaces it
   * - CAPTURE after a RUN
     - CHANGES keeps the count of the RUN
   * - read of CHANGES in the first cycle after ``hresetn`` rises
     - OKAY with 0. The register file takes the transfer normally, with every
       register at its default
   * - read of CHANGES in the first cycle after ``core_rst_n`` rises
     - OKAY with the count from before the reset. The register file keeps its
       values, and CORE_READY is still 0, so a command in that cycle is
       refused
   * - read of CHANGES in the first cycle after ``rx_rst_n`` rises
     - OKAY with the count from before the reset. The register file is not
       affected by the rx reset
   * - reads of CMD while BUSY, one after another during a RUN (release 1.4)
     - OKAY with 0 each. BUSY stays 1, REFUSED is not set, and the command
       runs to its end
   * - read of CMD whose address phase comes just before a CMD write, in the
       write's wait state or in the cycle of its OKAY (release 1.4)
     - OKAY with 0 and no wait state. The write keeps its wait state and its
       response, and its command is taken once
   * - read of CMD whose address phase comes in the second ERROR cycle of a
       refused CMD write (release 1.4)
     - OKAY with 0. REFUSED is set by the write, and the read changes nothing
   * - read of CMD during a core or rx reset, or in the first cycle after
       ``core_rst_n``, ``rx_rst_n`` or ``hresetn`` rises (release 1.4)
     - OKAY with 0. The read starts and refuses nothing. A CMD write that
       follows while CORE_READY is 0 is refused as before
   * - reads of 0x004 with ``hsize`` other than 2, or of 0x005 to 0x007,
       between legal reads of CMD (release 1.4)
     - ERROR in two cycles each, as at every address, with REFUSED not set.
       The legal reads give OKAY with 0
