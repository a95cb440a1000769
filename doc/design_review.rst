Design review
=============

The plan was reviewed by reading only, before design work, against the
requirements. Each finding below came with a worked failing case. The plan was
fixed for each, and each is covered by the named testbench run (``+test=NAME``),
model test or flow report. A second reading of the plan later added S1 to S4.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The capture FIFO resets synchronously, but its write side has no clock
       while the rx gate is shut. A core reset while idle clears only the read
       pointer, so up to 8 stale entries head the next record. An rx reset
       while the core gate is shut is the mirror case, and a capture that ends
       with ``rx_frame`` still high can leave entries behind.
     - high
     - Every arm and every reset runs a flush handshake. The rx gate opens for
       a flush request or either domain's reset, and the core gate opens for a
       synchronized rx reset.
     - ``core_reset`` (reset while idle, then a capture), ``rx_reset`` (reset
       while idle, then a capture), ``sectors`` (overlong frame, then a
       capture), each against the model
   * - R2
     - Decoder backpressure inserts bubbles, so a pair after a stall would use
       up to 4 more coefficient updates than at full rate, and the output would
       depend on ``dec_ready`` timing.
     - high
     - One registered, replicated advance enable moves the whole datapath
       through clock gates. The update of pair n is first used by pair n + 5
       in every stall pattern.
     - ``backpressure`` (random ``dec_ready`` over passes 2 to 4, bit-exact).
       ``LOOP_DELAY`` is a named constant in the RTL and the model
   * - R3
     - With an output FIFO shorter than the issue-to-decision round trip the
       first beat never forms and a pass deadlocks (22 entries or fewer here,
       since a stall freezes every stage), and with 24 a pass takes about
       21,000 cycles. The
       last 16 pairs' decisions stay in the survivors, so ``dec_last`` never
       comes and the last decision word is never written.
     - high
     - 32-entry FIFO with the entry reserved at issue. Each pass ends with 16
       flush steps.
     - ``workload`` (``FIGURE pass_cycles`` at or under 18,500, ``dec_last``
       on every pass). Later passes depend on the last decision word, so the
       bit-exact match covers its write-back
   * - R4
     - The always-on flops sit before the root gate, about 150 ps ahead of
       the gated flops, which gives 135 to 244 ps of skew and hold misses
       between them.
     - high
     - The always-on flops hang on a branch delay-matched to the gated tree's
       mean insertion, built from the tree's own buffer types.
     - Own clock report: core_clk skew at SS and FF over every sink, SRAM
       clock pins and always-on flops included
   * - R5
     - core_clk insertion to the far sinks was estimated at 360 to 415 ps at
       SS with an LVT tree on M5, against 350 ps.
     - high
     - Segment budget (root 70, trunk 170, last levels 40, margin 70 ps),
       SLVT clock buffers allowed, no registers at the far ends of the outer
       channels, macros far from every leaf fed one tree level up, and a
       trial tree at the first floorplan. The scripted trunk on M6 and M7
       proved unnecessary.
     - Own clock report: insertion at SS from the core_clk pin to every sink,
       from the trial tree on; ``make check-final`` on extracted wires
   * - R6
     - Configuration could change under a running core: two writes just after
       START are accepted before busy crosses back, and ``hresetn`` in
       mid-pass resets the configuration before the core sees it.
     - medium
     - The core copies all configuration when it accepts a command. The AHB
       side is busy from the command write itself.
     - ``config`` (writes in the two cycles after the command: refused, run
       unchanged), ``hreset`` (``hresetn`` in mid-pass)
   * - R7
     - A ``core_rst_n`` pulse of 2 to 3 ns can be missed by the hclk
       synchronizer, leaving the AHB side busy for ever or running a command
       that firmware was told was aborted.
     - medium
     - The core reset is sticky until the AHB side acknowledges it. After
       reset the core takes a request only after seeing it low.
     - ``core_reset`` (a pulse shorter than an hclk period during a command
       and during a pass)
   * - R8
     - The core gate closed 16 cycles after the sequencer went idle while
       pairs, ``dec_last`` and the last decision write were still in flight,
       or with a beat offered and ``dec_ready`` low.
     - medium
     - Idle means sequencer done, nothing in flight, output FIFO empty with
       ``dec_valid`` low, write-back done and every handshake at rest. Only
       then does the 16-cycle count start.
     - ``stall_end`` (``dec_ready`` low across the end of the last pass, and
       an ``hresetn`` abort with a beat offered and ``dec_ready`` low for more
       than 16 cycles)
   * - R9
     - With ``test_mode`` held at 1 on the root gates' test enable, the timer
       passes no edge through them, so the flow would repair no shift-mode
       hold behind the gates.
     - medium
     - The flow times and repairs with one SDC that leaves ``test_mode`` and
       ``scan_en`` free. The sign-off modes hold them by case analysis.
     - Flow report after the tree showing shift paths behind both gates.
       Sign-off hold in mode ``shift`` at FF
   * - R10
     - The 3,078 driven macro inputs need 33 to 83 ps of hold padding at FF.
       Padding per pin could add about 15,000 cells.
     - medium
     - One register per bank drives each macro bus, repair may use the HB
       delay cells, the unit table carries a repair line, and ``TAPS`` is set
       from the first placed count.
     - Runs record of placed cells after hold repair against the 50,000 plan.
       Sign-off hold at FF
   * - S1
     - A core reset or an ``hresetn`` abort during a decoder stall: the
       advance gates are shut, so the synchronously reset pipeline registers
       get no edge and keep up to 28 valid pairs, which leak into the next
       pass.
     - high
     - Every advance gate's enable is forced on by the clear (core reset or
       abort), which lasts at least two cycles.
     - ``core_reset`` and ``hreset`` (each during a stall, then a bit-exact
       run)
   * - S2
     - Flush pairs read as zero samples and so update path metrics. On
       noise-free data ending in +1, +1, +1 with target (1, 2, 2, 1) a wrong
       last bit costs 8 against 16 for the true path, and wins.
     - high
     - Every branch metric is 0 in a flush step, so flush steps only move
       survivors.
     - Model test of a noise-free sector's decisions against the written bits.
       ``noiseless`` (the same in the testbench)
   * - S3
     - ``mrc_reset_sync`` passes its asynchronous assertion straight to the
       data inputs of thousands of synchronously reset flops, so one clock
       edge can catch some in reset and others not, and the decoder can take
       a false beat.
     - medium
     - The synchronizer's output passes two plain flops on the ungated clock
       before it reaches any register or gate enable. ``hresetn`` is
       synchronous to ``hclk`` in both directions and needs no such stage.
     - ``core_reset`` (assertion at arbitrary phases during a pass, with every
       beat checked against the model)
   * - S4
     - The LMS step as an arithmetic right shift rounds every negative update
       down. Near convergence this biases each coefficient by about -0.44 of
       a step per sample, and the model and RTL agree on the bias.
     - medium
     - The shift rounds the magnitude to nearest and then applies the sign.
     - Model test of convergence against a floating-point sign-error LMS,
       with the drift of a plain shift shown for comparison

Change request: decision changes (release 1.1)
----------------------------------------------

Release 1.1 adds the read-only register CHANGES, the number of decisions that
the last pass of a RUN changed, by a functional ECO on the release 1.0
database. The plan for it was reviewed by reading only, against the
requirements, the release 1.0 specification and the release 1.0 RTL, before
the RTL was changed. Each finding below came with a worked failing case,
except E8, a timing risk that only the ECO layout can settle. The plan was
fixed for each.

The cases worked and found sound include decoder stalls with a full output
FIFO (the count moves on the decision write, which comes once a pair), the
lead and flush steps, the pass boundary, the decision store's read-ahead of
its in-place writes, PASSES = 7 with N = 37,632 and with N = 2, and the ECO's
cell and rerouting budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - A RUN with PASSES = 3 on one sector, then a capture and a RUN with
       PASSES = 0. A counter that clears at each pass start and counts in
       every pass compares the only pass with the previous RUN's decisions,
       still in the store, and CHANGES reads about N/2 where 0 is required.
       As the first RUN after power-up, the old bits come from store words
       never written, and CHANGES reads X in simulation.
     - high
     - The counter counts only in adapting passes (pass 2 on). The entries of
       a first pass carry stale or unknown old bits, but they never reach the
       count, and a one-pass RUN reports 0.
     - Bench: a one-pass RUN after a multi-pass RUN, and a one-pass RUN as
       the first RUN after power-up, each reading 0
   * - E2
     - The ECO brings in only the fan-in cones of changed registers. ``hrdata``
       is combinational from the register file's read mux and has no register
       of its own, so on the ECO netlist a read of 0x02C returns OKAY with 0,
       and the equivalence and RTL checks fail at ``hrdata[15:0]``.
     - high
     - The ECO brings in the fan-in cones of every changed output as well as
       of every changed register.
     - Sign-off equiv and rtl on the ECO netlist. Bench on the ECO netlist,
       with CHANGES read after a multi-pass RUN against the model
   * - E3
     - The decision reader starts at sample -C and runs C = 5 samples ahead
       of the pair tags, so the pair it reads at the issue of pair n is
       (b_2n+5, b_2n+6). Carried into the entry, it compares each new b_k
       with the old b_k+5, which gives about N/2 false changes a pass.
     - medium
     - The old pair is taken from the adaptation's decision history in the
       cycle where y of pair n is written into its output FIFO entry, when
       the history holds b_2n and b_2n+1. This puts new cells in the
       adaptation as well.
     - Bench: CHANGES against the model after every multi-pass RUN
       (``workload``, ``sectors``, ``noiseless``, ``config``, ``core_reset``,
       ``hreset`` and others), including a sector whose decisions do not
       change between passes (count 0) and one whose decisions change often
   * - E4
     - A RUN completes, and a core reset drops the next RUN in its last pass.
       The plan returns CHANGES to 0 at ``hresetn`` but does not say what a
       core reset does, and a build that cleared it with the AHB side's
       handshake would read 0, which firmware takes as a sector that more
       passes cannot help.
     - medium
     - CHANGES is written only by a RUN's done copy and reset only by
       ``hresetn``. A core reset at any point before the copy leaves the last
       completed RUN's count, and ``hresetn`` returns it to 0. The interface
       gives the read in the first cycle after each reset.
     - Bench: a core reset mid-RUN (CHANGES unchanged), ``hresetn`` mid-RUN
       (CHANGES 0), and a read of CHANGES in the first cycle after each of
       the three resets
   * - E5
     - The count crosses from ``core_clk`` to ``hclk``, and the release 1.0
       crossing list has no entry for it, so the sign-off crossing check
       fails on the ECO netlist. A result loaded when the last pair is issued
       would also miss the changes of the pairs still in flight, whose
       decisions leave the detector only during the flush steps.
     - medium
     - The sequencer loads a result register once, when the last pass ends
       and its decision writes have settled, before DONE. It stays still
       until the next RUN's last pass ends. The register file copies it under
       the synchronized done event of a RUN, as it copies OFFSETS, and the
       existing qualified crossing gains one source and one destination.
     - Sign-off crossings on the ECO netlist. Bench: CHANGES against the
       model on a sector whose last pairs change between passes
   * - E6
     - Release 1.0 answers a read of 0x02C with ERROR, and release 1.1 with
       OKAY and the count. Firmware that probed the unmapped space will see
       the difference. ID keeps its release 1.0 value, so this read is the
       only way firmware can tell the two releases apart.
     - low
     - The interface gives 0x02C as added in release 1.1, with the release
       1.0 response. Every other unmapped address still gives ERROR.
     - Bench: a read of 0x02C (OKAY with the count), a write to it (ERROR,
       value unchanged) and a read of 0x030 (ERROR)
   * - E7
     - The new flops must be scan flops in the chains, which changes the
       chain lengths. The release 1.0 scan shift test and the test program
       expect the release 1.0 lengths, and fail on the ECO netlist. The 16
       register bits run on ``hclk`` and the others on ``core_clk``, so a
       new flop stitched among another domain's flops needs a lockup latch.
     - medium
     - New flops are stitched into the nearest chain within their own
       domain's run. The chain report, the shift test's expected chains and
       the test program's chain lengths are renewed from the ECO netlist.
     - Scan shift simulation of the ECO netlist
   * - E8
     - The counter adds on the 1 GHz clock. Its path, from the entry's old
       bits selected by the decision pointer, through the compare to the
       16-bit add, must close at SS with its cells placed only in the gaps
       between fixed release 1.0 cells. The 64 entry bits loaded from the
       history add short paths that need hold padding at FF, and no repair
       may move a release 1.0 cell.
     - medium
     - New cells are placed near their fan-in with every release 1.0 cell
       fixed, and repair runs on extracted parasitics to the release 1.0
       goals, setup at SS and hold at FF at +10 ps or better.
     - Sign-off slack on the ECO layout. The first trial layout missed
       setup by 244 ps on this path, and the second lost 13 ps on the
       history's fanout into the entries, so the compare got its own
       register and the entries load from a copy of the history pair. Run
       r16 then read +18.2 ps of setup at SS and +13.4 ps of hold at FF

Derivative: the 1.1 GHz grade (release 1.2)
-------------------------------------------

Release 1.2 is release 1.1's block with ``core_clk`` at 0.909 ns, in the same
slot. The plan for it was reviewed once by reading only, against the
requirements, the locked limits of the grade and release 1.1's sources and
documents, before the grade was built. Each finding below came with a worked
failing case, and the plan was fixed for each.

The bench's root-gate wake test was worked at 0.909 ns and found sound.
Counted in ``core_clk`` edges from the ``hclk`` edge that sets STATUS.DONE, a
RUN written at the second ``hclk`` edge reaches the core on edge 19 or 20 and
one written at the third on edge 24 or 25, while the gate closes on edge 21.
The test therefore still sees the gate open in the first case and closed in
the second.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - Only the core period changes, but release 1.1's constraints bound the
       crossings in all four directions and both asynchronous reset pins at
       1,000 ps, in func, shift and the flow's SDC. The locked limit allows
       at most 0.909 ns, so the sign-off sdc check fails in both modes, and
       the Gray pointer bits are no longer held within one core cycle. The
       list of failing endpoints that the plan starts from was timed with the
       1.0 ns bounds.
     - high
     - Every bound that follows the core period takes it from one variable.
       The grade's SDC for each mode sets it to 909 ps and sources release
       1.1's file, so the crossings and the reset pins are bounded at one
       core period everywhere. The specification gives a parent's new share
       of the reset bound, and the grade's first timing run lists the failing
       endpoints again with the new bounds.
     - Sign-off sdc, constrained and slack in both modes of ``mrc-1g1``.
       Run r18, the grade's first run record, timing release 1.1's routed
       database at 0.909 ns
   * - G2
     - The sign-off passes the period of the design description's first
       clock to every bench run, and release 1.1's description gives 1.0 ns.
       The power check then finds the workload at 1.0 ns against mode func at
       0.909 ns and fails. ``make idle-ratio`` runs its idle and workload
       simulations at the bench's default of 1.0 ns with the 1.0 GHz SDC, so
       the grade's idle ratio would be measured at the wrong clock.
     - high
     - The grade's design description is written at build time from release
       1.1's with ``core_clk`` at 0.909 ns, and the idle-ratio runs take the
       grade's period and func SDC. The idle-ratio check prints the SDC's
       period and the simulations' and fails when they differ. The locked
       bench already takes its period from the sign-off.
     - Sign-off bench, gatesim and power of ``mrc-1g1``, the power's period
       at 0.909 ns. ``make idle-ratio`` on the grade's layout, whose log
       names the period
   * - G3
     - The worst core paths at 0.909 ns run through the adaptation loop, from
       the accumulators to the lane copy ``copy0``, a recursion of five stages
       (``LOOP_DELAY = 5`` in the locked model, checked in the RTL). The
       Viterbi add-compare-select is a one-cycle recursion. A register stage
       added there changes the loop delay or the detector, and every adapting
       case of the locked bench fails, so the plan's fallback of a new stage
       cannot reach the paths that set the WNS.
     - high
     - The loop and the add-compare-select close without a new stage. Logic
       may move between their existing stages, and their cones take the first
       share of the SLVT budget. A new register stage is open only to
       feed-forward paths, with the behaviour at the ports unchanged.
     - Sign-off slack at SS in func of ``mrc-1g1``. The locked bench on any
       patched RTL. The run records' failing paths by unit
   * - G4
     - The LEF abstract opens each pin's window upward only until it meets
       another net's metal (134 of 170 pins open to M7 in r14). A fresh route
       can lay a wire across a window that release 1.1's LEF gives as open,
       and a parent built for release 1.1 then drops a via stack onto the pin
       and shorts it. Keeping the ports, pins, pin order and outline does not
       hold the windows free.
     - high
     - The router keeps release 1.1's pin windows free with routing
       blockages over them. ``make 1g1-views`` compares the grade's LEF with
       release 1.1's and fails on a difference, and until the two match the
       integration notes list the changed pins.
     - ``make 1g1-views`` (the grade's LEF against release 1.1's, failing on
       a difference). The views read back in a parent

The sign-off run of the grade's first layout (run r19) did not bear out the
review's reading of the wake test. The bench counts ``core_clk`` cycles from
the AHB address phase of the command to the first beat, and the command
register is written one ``hclk`` period later. At 1.0 ns that period is
exactly 4 core cycles, while at 0.909 ns it spans 4 or 5 core edges
depending on phase, so every count carries a cycle of jitter. Release 1.1's
unchanged RTL read 72 cycles with the gate closed against 70 with it held
open, and 71 against 70 for two RUNs that both find the gate open. The same
bench build passes both checks at 0.87, 0.889, 0.9 and 1.0 ns and fails one
or both at 0.8, 0.92 and 0.95 ns. The bench is locked for the grade, so the
run test=rx_reset and the checks that need every run to pass (coverage,
mutants and the gate-level runs of that test) stay on the pending list with
this reason.

Fault found after release 1.2's layouts: the root-gate checks of the bench
--------------------------------------------------------------------------

Runs r19 to r21 showed the fault in the testbench described above. It was
worked again against the specification's Root gate latency section, and the
bench's two root-gate checks were rewritten. The RTL, the model, the cases,
the constraints and the flow did not change. Run r22 records the evidence.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - B1
     - The wake check counts ``core_clk`` cycles from the ``hclk`` edge of a
       CMD write's address phase. CMD is written and its request raised two
       ``hclk`` edges later, at the end of the data phase after its wait
       state, so each count holds two ``hclk`` periods of phase. At
       0.909 ns (4.4 core cycles to an ``hclk`` period) release 1.1's
       unchanged RTL reads 72 cycles with the gate closed against 70 held
       open, and the check, which wants exactly one cycle between them,
       fails. The closing check takes the address phases of its RUNs at the
       second and third ``hclk`` edge after DONE, so their requests are
       raised 16 and 20 ns after it. At 1.0 ns the requests reach the gate's
       controller on the 19th and 23rd core_clk edge after DONE, so a gate
       that closes on the 19th or 20th edge passes too. At 0.8 ns they
       reach it on the 23rd and 28th, both RUNs find the gate closed (73
       and 73 cycles against 72 held open), and the check fails on a
       correct design.
     - high
     - Every timed CMD write ends its data phase midway between two
       core_clk edges, by holding ``hclk`` low for longer in one cycle
       before the write, and the wake latency counts core_clk edges from
       that edge. The closing check computes, from the measured core_clk
       edges after the ``hclk`` edge that sets DONE, where a RUN's request
       reaches the gate's controller (the third core_clk edge after its data
       phase), and places one RUN there on the 21st edge and one on the
       23rd. The first must match the open latency and the second the
       closed one, so the check allows the closing on the 21st or the 22nd
       edge and no other. The specification's Root gate latency section and
       the interface's Commands section now name these reference edges.
     - test=rx_reset of the corrected bench on release 1.1's RTL at nine
       periods from 0.80 to 1.00 ns, each at four core_clk offsets, and on
       the grade's and release 1.0's netlists in the sign-off. Four bad
       inputs at 1.0 and 0.909 ns. Run r22

Revision B of the 1.1 GHz grade (release 1.3)
---------------------------------------------

Release 1.3 is the grade laid out anew, with its hold padding recovered at
the causes and with spare cells for fixes in metal alone. The plan for it was
reviewed once by reading only, against the requirements, the locked limits of
``mrc-1g1b`` and release 1.2's sources, scripts and run records, before
revision B was built. Each finding below came with a worked failing case, and
the plan was fixed for each. Where the build differs from the plan's fix, the
table gives what was built. SRAM figures are estimates, because the macros
have typical-only timing models.

The cases worked and found sound include the reach of a 30 um spare grid over
the standard-cell rows, the spare area against the 7,700 um2 goal, the load on
a tie cell (about 12 fF against 46 fF), a tied spare flop as no clock sink,
the new stitch against the lockup latches, the ports, the pin windows and the
LEF, the judging of delay-cell removals with the flow's SDC in both modes, and
the SLVT, IR and idle budgets. Spare cells serve no function in the signed-off
netlist. The plan keeps them as the usual provision for a fix in metal alone,
outside the planned cell count, and the specification gives the reason.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - H1
     - The plan has the flow's routed timing use the sign-off's extractor and
       RC rules. The flow already extracts with the kit's single rules file
       in the ECO, final and final-check stages, and the gaps of up to 4 ps
       at flop inputs and 8.8 ps at SRAM write inputs were measured that
       way. The step therefore changes nothing. The ECO keeps its 16 ps
       margin and the SRAM clock pins their 25 ps, while runs r12 and r20
       show 1,900 to 4,000 delay cells resting on those few ps.
     - high
     - The cause was found first, by comparing the sign-off's SPEF with the
       flow's net by net on r20 and on revision B. It is not via resistance,
       since the database already carries the kit's cut resistances, and
       neither ``-for_timing``, the resistor limit, the coupling reach nor
       the context depth closes the gap. The router's extractor and
       OpenROAD's, which the sign-off runs, compute different parasitics
       from the same layout, rules and via resistances. With
       ``extract_as_signoff``, off by default and set by revision B, the
       flow's timing on extracted wires (both ECO rounds, the final reports,
       ``check-final``) and the hand-off SPEF take OpenROAD's extraction of
       the stage's DEF.
     - Run r27 (the gap on r20). Run r28 (cause and fix on revision B, the
       flow's SPEF equal to the sign-off's on every net, and a worst flop
       hold of +11.6 ps in the ECO and at sign-off). Sign-off hold at FF of
       ``mrc-1g1b`` in run r29 and ``make signoff-1g1b``
   * - H2
     - With the extraction gap closed, a margin of goal plus residual gap
       sends the SRAM inputs to +10 ps on global routes. In r20 the ECO's own
       delay cells lost 7.5 ps once routed, so such a pin ends near +2.5 ps.
       The last ECO round fails only below 0 and passes the pin, while the
       sign-off's +10 ps hold goal fails, as it did at +8.3 ps in r19. A
       delay cell removed at 10.5 ps leaves the same hole.
     - high
     - Each endpoint class is repaired to the goal plus the residual gap
       plus the loss measured between the ECO's global and detailed routes.
       Flop data and scan inputs take 11.5 ps (``eco_hold_margin``), and
       SRAM inputs 13.5 ps, set as 12.0 ps of total hold uncertainty at the
       SRAM clock pins (``eco_macro_hold_uncertainty``). The last round
       fails below the 10 ps goal (``eco_hold_goal``). The flow has no step
       that removes delay cells, and the padding is saved at its causes
       instead.
     - Run r29 (loss of 0.8 ps at flops and 0.7 ps at SRAM inputs in the
       first round of layout b6, none on b7, and 1.8 ps at SRAM inputs on
       b4) and run r28 (trial b5, whose 2.0 ps setting left the SRAM inputs
       at +4.3 ps). The last round
       seen to fail with ``eco_hold_goal`` at 20 ps (runs/checks.rst).
       Sign-off hold at FF in both modes, ``make signoff-1g1b``
   * - H3
     - A spare flop added at the floorplan is an SDF instance outside
       ``scan_exclude``, and the stitch puts it on a chain. Its tied clock
       has no domain, a lockup latch is clocked from the tie net and every
       bit behind it is lost. The scan shift simulation then fails on most
       of the 16 chains. Excluding it only moves the failure, because the
       chain rule flags every scan flop on no chain, and a plain flop placed
       before the swap is rebuilt as a scan flop.
     - high
     - One setting (``spare_pattern``) names the spares for the flop swap,
       the stitch, the excluded-flop list and the chain rule. The spares are
       placed and fixed after the swap, and the spare flop stays a plain
       DFFHQNx1. The floorplan check's spare rule requires each spare input
       to be on a tie net of its group and each output to be open.
     - The scan shift simulation through every chain of the final netlist
       in ``make signoff-1g1b``. ``make 1g1b-check-floorplan``, seen to fail
       with one spare input cut (runs/checks.rst)
   * - H4
     - The plan shows the earlier releases unchanged by their final DEFs
       alone. A hold-cell bound in the common settings fails ``check-final``
       on r14 (5,763 cells), r17 (5,818) and r20 (6,334) with identical
       DEFs, and a spare rule without an off switch fails CI's floorplan
       check on the base design at every landing.
     - medium
     - Every change to a common script is switched by a setting whose
       default keeps releases 1.0, 1.1 and 1.2 byte for byte. Every new bound
       (the hold-cell count, the spare rules, the ECO goal) is set in
       revision B's settings alone, with a default that does not bind.
       Unchanged covers the verdicts of the project's own checks on those
       releases and of CI, as well as the DEFs.
     - Run r28 (final DEFs 4173b7aa, f9e19802 and 3d48b97b rebuilt equal).
       The release run r30, ``make signoff`` on all four configurations.
       CI (``make ci``, which now also runs the function checks of
       ``mrc-1g1b``)

Metal fix B1, ECO 2 (release 1.4)
---------------------------------

Release 1.4 answers a read of CMD with OKAY and 0 and gives the register
file's fix level in ID[7:0], by a change to revision B's layout in metal
alone. The plan for it was reviewed by reading only, against the
requirements, the register file's RTL with the ECO 1 patch, the interface,
the spare and power-grid scripts, revision B's configuration and the sign-off
command's notes on ECOs, before the fix was built. Each finding below came
with a worked failing case, and the plan was fixed for each. Where the build
differs from the plan's fix, the table gives what was built.

The cases worked and found sound include the two-line RTL change (a legal CMD
read gets OKAY and 0 with no wait state, a bad ``hsize`` or unaligned address
still gets ERROR, and a CMD write keeps its wait state, its refusal and its
two-cycle ERROR). A CMD read in a write's wait state, in the second ERROR
cycle, in the cycle of a write's OKAY and in the first cycle after each reset
leaves ``command_check`` and REFUSED untouched, since ``data_write`` is 0.
Also found sound were the edit without a flop, about 8 to 12 spare groups in or
beside the north centre gap, an AOI22x1 with paired inputs as a NOR2 for want
of a tie-high cell, the setup margins of the new paths, hold that is only
lengthened, the power grid on M1, M2 and M5 to M7, and the LEF, cell area,
clock sinks, crossings and idle power, none of which change.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - M1
     - For a legal CMD transfer the ready flop's next state is 0 for a read
       (the first cycle of its ERROR) and for a write (its wait state), so
       synthesis may build it with no read term. Cutting the read term from
       the error alone then answers a CMD read with ``hreadyout`` 0 and
       ``hresp`` 0, then ``hreadyout`` 1 and ``hresp`` 1. That is a one-cycle
       ERROR, which AHB-Lite forbids, and the dump still stops. A mask built
       from the address inputs alone also clears the error in the second
       cycle of a refused write's ERROR when a CMD read is presented, and
       equivalence fails.
     - high
     - Both response flops change, gated by response_ready. With
       m = response_ready & take & sel_cmd & address_ok & ~hwrite, the error
       flop takes error_D & ~m and the ready flop ready_D | m. The edit is
       written as next-state equations that equal the patched RTL in every
       state. As built, m comes from four nets of r29 (``sel_cmd``,
       ``~address_ok``, ``hwrite`` after its input buffer and
       ``~(response_ready & take)``) through spares of group g27, 8.4 um
       from the response flops. Its BUFx2 delays m into the error flop,
       which the new term otherwise reached ahead of the flop's old hold
       buffer (hold 9.7 ps on the first trial, 29.6 ps after, run r31).
     - Bench: CMD reads (OKAY, 0, no wait state) back to back with reads of
       a bad ``hsize`` or address (two-cycle ERROR), just before a CMD write
       and in its wait state and OKAY cycle, while BUSY, in the second ERROR
       cycle of a refused CMD write, during core and rx resets in mid-pass,
       and in the first cycle after each of the three resets (``config``,
       ``core_reset``, ``rx_reset``, ``hreset``). On release 1.3's RTL every
       new check fails (12 failed checks in ``config``, 3 in ``core_reset``,
       3 in ``hreset``, 2 in ``rx_reset``). Sign-off equiv and rtl of
       ``mrc-eco2`` in run r31
       (equiv passed 6 of 6 items and rtl 7 of 7 in run r31), and its hold
       goal at FF (+11.6 ps in both modes in r31, and 37.9 and 27.5 ps on the new paths in func and shift)
   * - M2
     - ID bit 1 is 0 up to release 1.3, so synthesis left no logic for word
       0 on ``hrdata[1]`` and there is nothing to change where it is
       driven. A new decode of data_word = 0 is needed, and the RTL also
       drives ID on ``hrdata`` during the ERROR to an unaligned read of
       0x002. Counted from register pins, the edit needs 50 to 76 nets, tie
       nets included, against a goal of 60.
     - medium
     - W0, the decode of data_word = 0, is not limited to OKAY reads.
       ``hrdata[1]`` takes hrdata1_D | (hrdata0_D & W0) and ``hrdata[0]``
       takes hrdata0_D & ~W0, ahead of the output buffers. A dry run lists
       the spares and nets before routing, and the decode nets that r29 has
       are reused. The goal is at most 100 rerouted nets. As built, r29's
       word-zero decode (``_2591_``) is reused and four spares of group g32,
       nearest the ``hrdata`` output buffers, take the new logic. The fix
       changes 24 nets (11 new, 10 that gain branches, 3 tie nets cut only).
     - Bench reads of ID expecting 0x4D524302. On release 1.3's RTL
       ``idle`` fails 4 checks and ``stall_end`` 3 on them. Sign-off equiv
       and rtl of ``mrc-eco2`` in run r31, and its nets_rerouted goal (M3)
   * - M3
     - The changed nets (data_word, ``hwrite``, ``haddr``, ``hsize``, the
       response flops' inputs, the nets into the ``hrdata`` buffers) run
       today on M2 to M7. A net whose wire is destroyed and routed again
       loses its M5 to M7 segments, and the router, left to itself, moves
       neighbouring wires and the ``core_clk`` trunk on M6 and M7. The
       [frozen] table's layers item on M5 to M7 and V4 to V6 then fails, and
       nets_rerouted grows.
     - high
     - The layers of every candidate net are listed from r29's DEF. Each
       changed net keeps its wiring and gains branches. The changed nets are
       routed in a scratch session with every other net held as special
       wiring, routed once on trial before the masks are claimed, and
       spliced into the patched DEF. As built, the cuts stay on M1 to M4
       (the D-pin and output-buffer stubs and the tie-net drops to lifted
       pins) and reach no layer above, and a net that gains pins is routed as a branch to a
       block pin drawn over one of its own M2 to M4 segments near the new
       pins. All added wiring is on M1 to M4 and V1 to V3.
     - Sign-off frozen of ``mrc-eco2`` in run r31, holding the base layers,
       the clock tree, and M5 to M7 with V4 to V6
       (all 12 items passed with 0 changes in run r31). Its nets_rerouted goal,
       read 24 against at most 100.
       ``core_clk`` insertion and skew at SS of
       322.3 and
       43.1 ps, beside r29's 322.3 and
       43.1 ps. The run record's list of changed nets with their layers
   * - M4
     - The plan called ID[7:0] the revision of the block's function, with
       0x01 for releases 1.0 to 1.3. Release 1.1 changed the function
       (CHANGES at 0x02C), so firmware reading 0x01 cannot tell release 1.0
       from 1.1 by it.
     - medium
     - ID[7:0] is the fix level of the register file, 0x01 before metal fix
       B1 and 0x02 after. The interface says that releases 1.0 and 1.1
       share 0x01 and differ at 0x02C.
     - Bench reads of ID expecting 0x4D524302 (M2). The interface's
       register table

Derivative T (release 2.0)
--------------------------

Release 2.0 lays release 1.4's function out anew for a second SoC's tall
slot, at release 1.0's timing. The plan for it (specification, Derivative
T) was reviewed once, by reading only, against the requirements, release
1.0's floorplan, clocking and integration documents, the flow scripts, the
run records, the locked limits and the kit's LEFs. Each finding below came
with a worked failing case, and the plan was fixed for each.

The cases worked and found sound include the outline (217.9 by 348.6 um,
75,960 um2, 53.0% at release 1.0's cell area), 22.5 of the 24 slots in six
columns of 100.32 um with 113.25 um left for three channels and the band,
170 pins on four edges at release 1.0's layers, the mux reach of about
180 um and the read path at 1.0 ns, the ``core_clk`` pin 109 um from the
root, the receive lanes at the band's south end, the IR drop (the total M7
strap length is unchanged), the spare grid (about 85 groups), a cell area of
about 7,250 um2 at revision B's hold-cell count, the CI time, and the
earlier builds, chains, resets and root gates.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - T1
     - The plan sends wires across the columns on M5 to M7, but M5 and M7
       run north to south and the macros block M1 to M4, so only M6 crosses
       a column east to west. A register file in a gap of the outer west
       columns has about 1,126 core-side wires (coefficients and results,
       480 bits each way), against about 1,130 free M6 tracks over an 84 um
       gap, before any bank's write bus crosses.
     - medium
     - Crossings are on M6 and budgeted per column in the floorplan
       document. The register file stands in a region at the band's west
       side by mid-height, so that only the AHB wires cross the west
       columns, and each bank's logic stays in its own channel.
     - The trial tree's global route (``make tall-trial_tree``): no
       overflow, and the nets crossing each column on M6 against its 4,606
       free tracks (run r33, trial t9, and run r34). The floorplan
       document's crossing budget
   * - T2
     - With three bank pairs the columns split four and two, and the band
       lies off the die centre. At channels of 20.66 um the inner west
       column covers the die centre (x 94.7 to 111.4 um), so a root gate
       there has no rows. The plan's farthest sinks at about 280 um, as in
       release 1.0, compare with release 1.0's empty corner, where its
       farthest flops were about 194 um from the root and its latest sink
       arrived at 329.1 ps. Macro clock pins at the column ends would be
       about 262 um away.
     - medium
     - The root gate stands on the band's centre line at mid-height, with
       18.38 um channels that leave the band from 106.9 to 163.9 um. Macro
       clock pins point toward mid-height. Each bank's logic and its reader
       stand in short boxes of its channel at mid-height, and each macro's
       clock driver on its channel's rows beside its pin.
     - Trial trees on each floorplan (run r33), insertion at most 350 ps at
       SS and skew at most 80 ps. The floorplan rule root_gate, and
       check-final's insertion and skew at SS and FF on the routed design,
       301.8 ps and 54.0 and 44.0 ps (run r35)
   * - T3
     - The plan bounds every port's timing model at 5 ps more slack than
       the block, but since release 1.0 (r14) the models read up to 34.3 ps
       more at ``hrdata`` and 102 to 269 ps more at the reset pins, since
       the model keeps the bound at the pin and loses the wire inside. With
       ``core_rst_n`` on the east edge and the register file's synchronizer
       in the band, the excess recurs, so the bound cannot be met as
       written.
     - medium
     - The bound is 5 ps at every port but ``hrdata`` and the two reset
       pins. For those the integration notes give each port's excess, its
       cause and the parent's share of the reset bound.
     - The parent check of ``make tall-views`` fails above 5 ps at any
       other port (``model_excess_limit``), and prints the excess at the
       exempt ones. It failed 22 ports in run r34, where the model was
       taken without derates, and passed in run r35 at +1.3 ps at most
   * - T4
     - The plan asks 16.16 um of channel for rows. Macros sit on the
       0.054 um site grid, so the nearest channel is 16.166 um and leaves
       259 sites (13.986 um) between the halos, under the 14 um row
       minimum. The rows are removed and the bank logic has nowhere to
       stand.
     - low
     - At least 16.22 um, which leaves 260 sites (14.04 um). The channels
       are 18.38 um, with rows of 16.2 um.
     - The floorplan rule channel_rows on every channel that holds bank
       logic (``make tall-check-floorplan``), seen to fail on a channel row
       of 11.988 um
   * - T5
     - Three premises were wrong: release 1.0's band is 46.38 um (214.38 um
       less two 84 um rows), not 50.2 um; a column holds three record and
       two decision macros (340.32 um), not two and two, which read
       literally leaves a pair six slots for a seven-macro bank; and the LEF
       allows R90, so upright columns are a choice, not a rule.
     - low
     - Wording corrected: a band of at least 46.4 um, three and two, and
       upright by choice, because rotated M4 pins would be reached from M5
       alone.
     - The floorplan record's figures (floorplan document, Derivative T)
