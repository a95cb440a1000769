Project checks seen to fail
===========================

Every check that the project writes was run once on a deliberately bad
input, to show that it fails. None of these bad inputs is kept in the
repository.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - flow constraint matches (``make ci-flow``)
     - a copy of the flow SDC with ``hresp`` misspelt ``hrsp``
     - ``1 names match nothing: get_ports hrsp``, exit 1
   * - flow unconstrained endpoints (``make ci-flow``)
     - a copy of the flow SDC without the decoder output delays
     - 21 unconstrained endpoints (``dec_*``), exit 1
   * - flow macro legality (``make ci-flow``)
     - a database with one bank macro moved onto another
     - an overlap in the macro check and DPL-0033 in the placement check,
       exit 1
   * - flow supplies (``make ci-flow``)
     - a database with one cell's VDD pin disconnected, and one with 10,020
       M2 to M5 vias removed
     - the supply pin count, and PSM-0069 from the grid check, exit 1
   * - floorplan rules (``make check-floorplan``)
     - a floorplan database with ``dec_valid`` moved to the west edge and a
       north-row macro turned to R0
     - ``pin_sides: FAIL: dec_valid on the west edge, not east`` and
       ``macro_orientation: FAIL: ... (R0) has its clock pin away from the
       middle band``, exit 1
   * - equivalence (``make equiv``)
     - a copy of the placed netlist with one AND2 cell of the sequencer
       changed to an OR2
     - ``Verdict: INCONCLUSIVE (exit 2)`` after the 300 s budget, and the
       target failed. The checker found no proof, but it did not locate the
       changed gate either, so a fault shows up as no answer
   * - four-state reset check (``make sim-reset``)
     - a copy of the RTL with the reset of ``dec_valid`` removed
     - ``power-up: dec_valid is x after the release`` and ``FAIL, 1102
       unknown control output samples``, exit 2. A time-out, a missing pass
       line and the watchdog each failed the target too
   * - scan shift simulation (``make sim-scan``)
     - copies of the placed netlist with one scan input cut, two scan inputs
       swapped between chains 5 and 9, and two adjacent scan inputs swapped
       in chain 3; and a missing or truncated chain report
     - ``chain 7 ... 513 of 513 bits wrong ... FAIL`` and ``FAIL, 1 of 16
       chains``, ``FAIL, 2 of 16 chains`` and a chain 3 failure; the missing
       report stopped the target
   * - model self-tests (``pytest model/test_model.py``)
     - scratch copies of the model with LOOP_DELAY 4 or 6, ties to the
       positive offset, a plain arithmetic shift, survivor depth 16 and
       16-bit wrap in place of saturation
     - each made at least one test fail. A capture that starts on any frame
       edge survived, because the case files always begin after a 0 frame bit
   * - testbench
     - a wrapper around the design that drops ``dec_valid``, changes a beat
       while it waits, holds ``irq``, shortens ERROR to one cycle, sets a
       wrong ``dec_first`` or ignores ``hready``, and case files with one
       beat, coefficient or length changed
     - ``BENCH FAIL`` in the targeted run each time
   * - floorplan rules, chain trace (``make check-floorplan``)
     - no bad input: CI failed it on a good design, whose chain 0 began
       with a pair of clock inverters that the trace did not follow
     - ``chain 0 stops after 0 flops before scan_out[0]``. The trace now
       follows clock inverters, and all 16 chains pass
   * - final checks (``make check-final``)
     - the layout of the flow of d91ec26 (no lane delays); a copy of the
       final database with eight BUFx2 cells ahead of one bank 2 macro's
       clock pin; a copy with 15,000 LVT cells swapped to SLVT; the build
       of r08 before the capture flops were paired
     - ``lane_offset at ss: FAIL: rx_data[0] max rise rise offset -177.7 ps``
       (and -107.7 ps at FF); ``clock_insertion at ss: FAIL: insertion
       519.0 ps`` with ``clock_skew`` failing at SS (235.5 ps) and FF
       (134.6 ps); ``slvt_share at ss: FAIL: 15616 SLVT cells of 47508,
       32.9 %``; ``lane_spread at ss: FAIL: lanes spread over 58.2 ps``.
       Each exited 1
   * - idle ratio (``make idle-ratio``)
     - a copy of the final netlist with both root gates' enables tied to 1;
       the core gate alone; the rx gate alone; a missing workload activity
       file; a wrong activity scope; an idle activity file without its cell
       entries
     - ``idle_ratio 25.05``, ``FAIL, ratio 25.05% above 15%``; 23.24%,
       FAIL; 4.76%, which passes (listed in the verification notes);
       ``FAIL, missing or empty``; ``FAIL, idle: read_saif with scope ...
       stopped``; ``FAIL, idle: 0.08% of pins annotated, below 99%``
   * - hand-off views (``make views``)
     - a truncated and a missing final database, a broken path in the
       copied constraints, a truncated abstract, and a timing model with
       the pin ``irq`` removed
     - the router's read errors for the database and the abstract, the
       constraint file's missing source, and ``views: the pins of
       mrc_ff.lib differ from those of mrc.lef``; make failed each time
   * - register names in synthesis (``make synth``)
     - a scratch netlist with one accumulator bit missing, and one with a
       window element outside the array
     - ``register names: 479 register bits of u_adapt.accumulator in the
       netlist, 480 expected`` and ``... u_equalizer.window[0][17][0] is
       outside 3 17 x 6``; synthesis stopped
   * - element names for the equivalence checker (``make equiv``)
     - a name list with one line more than the netlist holds
     - ``2238 of 2239 registers given their element names back``, exit 1
   * - hand-off views read back (``make views``)
     - the abstract that blocked M1 to M7 over the whole die
     - ``obstructions of mrc.lef cover 234 pin shapes``, and the parent's
       route from above left no signal pin open; make failed
   * - parent timing of the models (``make views``)
     - the block's port figures with one port removed, and with one port
       left untimed
     - ``ports ... differ`` and ``timed on one side only at dec_valid``,
       exit 1
   * - hand-off tables (``make handoff``)
     - the check-final log with one lane removed, with a garbled line, with
       a failed lane check, and a missing idle-ratio log
     - ``no figures for rx_data[7]``, ``unparsed line: ...``, ``the check
       failed`` and ``missing or empty``; exit 1 each time and
       ``doc/handoff.rst`` unchanged
   * - root gate latency (testbench, ``rx_reset`` run), as released in 1.0
       and 1.1
     - a scratch RTL copy with ``core_gate_enable`` held at 1
     - ``core gate wake ... 70 core_clk cycles from CMD to the first beat,
       70 with the gate held open``, and the run failed
   * - root gate wake, corrected in r22 (testbench, ``rx_reset`` run)
     - scratch RTL copies with ``core_gate_enable`` held at 1 and with a
       wake of two cycles, at 1.0 and 0.909 ns
     - ``core gate wake: a RUN that finds the gate closed starts one core_clk
       cycle late``, with 62 against 62 and 64 against 62 cycles
   * - root gate closing, corrected in r22 (testbench, ``rx_reset`` run)
     - scratch RTL copies whose gate closes two edges early and two edges
       late, at 1.0 and 0.909 ns
     - ``core gate closes on the 21st or 22nd core_clk edge after DONE``,
       with 63 and 63, and 62 and 62, against open 62 and closed 63
   * - placement of the timed CMD writes (testbench, r22)
     - scratch bench copies that hold ``hclk`` 100 ps too long, that ask for
       a probe on the 8th edge after DONE, and that take DONE 100 ps after
       irq
     - ``timed RUN: CMD data phase ended at ... not at ...``, ``... CMD data
       phase cannot end at ...`` and ``irq rose at ... off an hclk edge``
   * - reset during a capture (testbench, ``capture_reset`` run)
     - scratch RTL copies with the capture error flag held at 0 and with
       ``capture_abort`` held at 0
     - ``STATUS 0x00000012`` at all three flush points, and ``capture armed
       mid-frame waits for the next frame``; the run failed
   * - generated cases ``align_near``, ``ties`` and ``rail`` (testbench,
       ``align`` and ``noiseless`` runs)
     - scratch RTL copies with the seed 11 and seed 12 mutants applied by
       hand (``best0`` bit 8, a SAD bit, a quarter-square entry, bit 14 of
       the packer count, the negative saturation value)
     - ``beat 0 (pass 1, n 0) is 0x9fe00, expected 0x9ff00``, ``... is
       0xb0000, expected 0x80000``, ``LEN1 0x000001fc: reads 0x000041fc``
       and ``0x100 reads 0xffff8001, expected 0xffff8000``; each run failed
   * - model test of the ``rail`` case (``make model-test``)
     - the case generated with STEP 4 in place of 0
     - 0 of 30 accumulators on the rail, and the test failed
   * - ECO's last round (``make gds``, stage ``eco_fix``)
     - a copy of the flow SDC that limits the slew at ``hrdata[0]`` to 1 ps
     - ``eco: ... 1 slew and capacitance violations after`` and ``eco: the
       database still misses setup, hold, slew or capacitance, or has router
       violations``, exit 1
   * - patched copy's description (``scripts/eco_copy.py``, ``make
       eco1-copy``)
     - a patched copy without ``rtl/mrc_regs.sv``
     - ``eco_copy: .../rtl/mrc_regs.sv is missing from the patched copy``,
       exit 1
   * - applying the ECO 1 patch (``make eco1-copy``, ``patch --fuzz=0``)
     - the patch with one removed line of ``model/gen_cases.py`` reworded
     - ``1 out of 7 hunks FAILED`` and ``eco1-copy: ... does not apply``,
       exit 2 and no copy left
   * - release 1.0's test structures (``flow/eco1_dft.tcl``)
     - a copy of release 1.0's ``final.odb`` with an inverter put in front
       of one scan input
     - ``eco1_dft: inst:u_output.sample_pointer\[4\]$_DFFE_PP_ reaches a
       scan pin inverted``, exit 1
   * - target netlist (``flow/eco1_target.tcl``)
     - the test structure report with one lockup latch following a flop
       that is not in the netlist
     - ``eco1_target: lockup scan_lockup_0_67 follows inst:u_gone.flop,
       which is gone``, exit 1
   * - ECO 1 placement (``flow/eco1.tcl``)
     - a copy of the stage with release 1.0's cells left unlocked around
       the legalization
     - ``eco1: 356 release 1.0 cells moved``, exit 1
   * - except list (``scripts/eco_except.py``)
     - the removed-cell report without its header line
     - ``eco_except: .../eco_removed.tsv has no column instance``, exit 1
   * - changed-region picture (``scripts/eco_picture.py``)
     - release 1.0's final DEF given as both start and final
     - ``eco_picture: the final DEF adds no cell to the start DEF``, exit 1.
       A first version raised SystemExit with the message, which KLayout
       ended with status 0 and no message; it now prints and exits with 1
   * - Liberty comparison (``scripts/compare_liberty.py``)
     - a truncated SS model, the SS model with ``irq`` renamed, a table value
       that is not a number, and a missing file
     - ``file ends where ( was expected``, ``pins differ ... only in the
       first: irq``, ``a table value is not a number`` and the system's
       error, exit 1 each time
   * - CHANGES checks of the release 1.1 testbench
     - eleven scratch copies of the patched RTL, each changed by hand
     - each run failed as listed in the verification notes, Release 1.1
   * - abstract against release 1.1's (``scripts/compare_lef.py``, in
       ``make 1g1-views``)
     - release 1.1's abstract with the first obstruction of every layer
       moved by 1 nm, and one with a corner of ``dec_ready``'s pin changed
     - ``obstructions on M1 differ`` (and on every other layer) and ``pin
       dec_ready differs``, then ``... differs from build/eco1/views/mrc.lef``,
       exit 1 each time
   * - reference abstract reader (``reference_obstructions`` in
       ``flow/lib.tcl``, used by the grade's routing and views)
     - release 1.1's abstract with the first rectangle of each layer given a
       non-numeric coordinate
     - ``reference abstract ...: unparsed line '     RECT  zero 0.000 347.274
       218.700 ;'``, exit 1. A first version read any word there and stopped
       later with a Tcl error, and now names the line
   * - reference pins of the grade's floorplan (``flow/floorplan.tcl``)
     - release 1.1's final DEF with the placement line of ``core_clk``
       removed
     - ``floorplan: port core_rst_n has 0 pins after ...``, exit 1
   * - fixed die of the grade (``make check-floorplan``)
     - the grade's settings with the fixed die 0.27 um taller than the
       floorplan database's
     - ``floorplan utilization: FAIL: 1 faults: die 347.274 x 218.700 um
       against the fixed 347.274 x 218.970 um``, exit 1
   * - core period of the idle-ratio runs (``make idle-ratio``)
     - the grade's layout and func SDC with ``IDLE_PERIOD_NS=1.0``
     - ``idle_ratio: FAIL, the simulations ran core_clk at 1000.0 ps and
       constraints/mrc_1g1_func.sdc gives 909.0 ps``, exit 2
   * - grade's design description (``scripts/grade_design.py``)
     - release 1.1's func SDC, which sets no core period of its own
     - ``grade_design: constraints/mrc_func.sdc sets mrc_core_period 0 times,
       once expected``, exit 1
   * - setup survey (``flow/timing_survey.tcl``)
     - its own first version, whose pattern missed the cell name that the
       timer prints after each endpoint
     - ``survey: unparsed line 'u_adapt.copy0[2][33]$_DFF_P_/D
       (SDFHx1_ASAP7_75t_L) 1146.57 1220.12  -73.56 (VIOLATED)'``, exit 1
   * - hand-off tables (``scripts/handoff_tables.py``), core period
     - the grade's idle-ratio log with the simulations' period changed to
       1000.0 ps; before that, the script's earlier version on the log that
       first carried the period line
     - ``handoff: FAIL, ...idle_ratio.log:29: the SDC and the simulations
       differ in period``, and ``unparsed line: idle_ratio: core_clk period
       909.0 ps ...``, exit 1 each time with the note unchanged
   * - spare cells of revision B (``make 1g1b-check-floorplan``), tie nets
     - revision B's floorplan database with the input A of
       ``spare_g00_nand0`` cut from its tie net
     - ``floorplan spares: FAIL: 1 faults: spare_g00_nand0/A is on no net``,
       exit 1
   * - spare cells of revision B, reach
     - revision B's floorplan database and settings with ``spare_reach`` at
       15 um in place of 30 um
     - ``floorplan spares: FAIL: 290 faults: row ROW_1_8 has points more than
       15.00 um from a group; ...``, exit 1
   * - hold delay cells (``make 1g1b-check-final``)
     - revision B's final database (run r29) and settings with
       ``hold_cell_limit`` at 1,000
     - ``final hold_cells at ss: FAIL: 1865 hold delay cells of 50163 placed
       cells, limit 1000``, exit 1
   * - last ECO round of revision B (``flow/eco_fix.tcl``), hold goal
     - revision B's ECO database (run r29) and settings with
       ``eco_hold_goal`` at 20 ps
     - the round ends at +11.6 ps and stops with ``eco: the database still
       misses setup, hold (goal 20.0 ps), slew or capacitance, or has router
       violations``, exit 1
   * - OpenROAD's extraction for timing (``extract_for_timing``)
     - ``check-final`` of revision B at FF with ``OPENROAD_EXE=/bin/false``
     - ``extract_for_timing: the extraction failed (child process exited
       abnormally), see .../extract/extract.log``, exit 1
   * - SPEF comparison (``scripts/compare_spef.py``)
     - a copy of the flow's SPEF of r20 cut at 50 MB (run r27)
     - ``cannot read '1'`` at line 1,854,000, exit 2
   * - start of metal fix B1 (``make eco2``), revision B's DEF
     - a copy of revision B's final DEF with the die's lower edge moved by
       one unit
     - ``sha256sum`` reports the copy ``FAILED``, exit 1, and the rule stops
       with ``eco2: ... is not revision B's final DEF of run r29``
   * - spares of metal fix B1 (``scripts/eco2_edit.py``), pick against the
       settings
     - a copy of ``flow/eco2.tcl`` without ``spare_g42_nor0``
     - ``eco2: the spares picked (spare_g27_aoi0 ... spare_g42_nor0) are not
       those of .../neg_settings.tcl``, exit 1
   * - splice of metal fix B1 (``scripts/eco2_edit.py splice``)
     - the scratch route's DEF with the wiring of ``eco2_read_ok`` taken out
     - ``eco2_read_ok kept 0 added 0`` in ``splice.rpt`` and ``eco2: a routed
       net gained no wiring or reaches a held layer``, exit 1
   * - spare cells of metal fix B1 (``check-floorplan`` on ``build/eco2``)
     - the fix's final database (run r31) and settings with
       ``spare_g42_nor0`` left off ``eco_spares_used``
     - ``floorplan spares: FAIL: 3 faults: spare_g42_nor0/A is on
       u_regs._1083_, which no spare tie cell alone drives; ...``, exit 1
   * - partial parasitics of metal fix B1 (``flow/eco2_final.tcl``)
     - a final DEF spliced as for the fix's second sign-off run (r31), with
       the router's copies of the anchor segments kept, which close loops
       that the extractor cannot join
     - ``eco2: 2 drivers with partial parasitics, see
       .../final_annotation.rpt`` (``input5393/Y`` and ``u_regs._1838_/Y``),
       exit 1
   * - abstract of metal fix B1 (``scripts/compare_lef.py`` in
       ``make eco2-views``)
     - the fix's first abstract, whose pins came in another order (r31)
     - ``compare_lef: build/eco2/views/mrc.lef differs from
       build/eco1/views/mrc.lef``, exit 1
   * - outline of derivative T (``flow/check_floorplan.tcl`` with
       ``FLOW_SETTINGS=flow/tall.tcl``, stage ``pins``)
     - a copy of the derivative's pins database with the die widened to
       240.000 um
     - ``floorplan outline: FAIL: 2 faults: die 240.000 x 348.570 um is
       1.452 times as high as wide, not 1.57 to 1.63; die area 83657 um2 is
       over 76000 um2``, exit 1
   * - fixed die of derivative T, judged from stage ``pins`` on
     - the derivative's settings with the fixed die 0.27 um taller than the
       pins database's
     - ``floorplan utilization: FAIL: 1 faults: die 217.944 x 348.570 um
       against the fixed 217.944 x 348.840 um``, exit 1
   * - pin edges of derivative T, stage ``pins``
     - a copy of the pins database with ``rx_data[3]`` moved to the west
       edge and the pin of ``core_clk`` moved 20.016 um up the east edge
     - ``floorplan pin_sides: FAIL: 5 faults: rx_data[3] on the west edge,
       not south; rx_data[3] at 0.000 um is not over the band 106.900 to
       163.944 um; rx_* pins start at 0.000 um ...; dec_* pins start at
       130.944 um, 21.972 um from the centre line at 108.972 um; core_clk is
       19.599 um from mid-height at 174.285 um``, exit 1. The pins database
       as built fails too, with ``rx_*`` starting 3.828 um and ``dec_*``
       21.972 um east of the centre line; a copy with both groups moved west
       to start at 109.008 um passes
   * - macro orientation of derivative T, stage ``pins``
     - a copy of the pins database with bank 0's word 0 turned to R90, its
       word 4 mirrored to MY (pins toward the back of column 3) and bank 2's
       word 0 mirrored to MX (clock pin south)
     - ``floorplan macro_orientation: FAIL: 6 faults: ...g_macro\[0\]...
       is turned R90, not upright; ...g_macro\[4\]... (MY) has its pins on
       a 1.100 um gap; ...``, ending with ``...g_bank\[2\]...g_macro\[0\]...
       (MX) has its clock pin away from mid-height``, exit 1
   * - core root gate of derivative T (design review T2), stage ``pins``
     - a copy of the pins database with ``u_core_gate.u_icg`` moved along
       its row to 79.920 um, in the channel of bank 1
     - ``floorplan root_gate: FAIL: 1 faults: u_core_gate.u_icg at 79.920 to
       80.946 um is not inside the band 106.900 to 163.944 um``, exit 1
   * - rows of the bank channels of derivative T (design review T4), stage
       ``pins``
     - a copy of the pins database with row ``ROW_365_4`` across the
       channel of bank 1 replaced by one of 222 sites (11.988 um)
     - ``floorplan channel_rows: FAIL: 3 faults: row ROW_365_4 in the
       channel of bank 1 is 11.988 um wide; row ROW_365_4 covers 72.900 to
       84.888 um of the channel of bank 1, 72.880 to 89.100 um; the channel
       of bank 1 has no row across it on 1 of 1275 row lines, at y 100.710
       um``, exit 1
   * - spare cells of derivative T, whose groups may stand in the bank
       regions, stage ``global_place``
     - a copy of the derivative's global placement database with
       ``spare_g12_inv0`` moved west into the halo of column 1
     - ``floorplan spares: FAIL: 2 faults: spare_g12_inv0 is not on a row
       site; spare_g12_inv0 lies in the halo of ...g_bank\[0\]...g_macro\[0\]
       ...``, exit 1. Before regions were allowed, the rule failed the good
       database with 433 faults such as ``spare_g02_inv0 lies in region
       bank1``
   * - rows of the bank channels of derivative T, with each channel made
       of three regions (the bank's logic, its reader and the rest), stage
       ``pins`` of run r35
     - a copy of the pins database with row ``ROW_365_4`` across the
       channel of bank 1 replaced by one of 222 sites (11.988 um)
     - ``floorplan channel_rows: FAIL: 3 faults: row ROW_365_4 in the
       channel of bank 1 is 11.988 um wide; ...; the channel of bank 1 has
       no row across it on 1 of 1275 row lines, at y 100.710 um``, exit 1.
       Before it read the three regions, the rule failed the good database
       of r35 with ``no region bank0 of one box over rows``
   * - parasitic coverage of the idle-ratio check, with drivers of no load
       counted apart (``idle_open_outputs_excluded``, derivative T)
     - run r35's SPEF with every 25th net removed
     - ``idle_ratio: 857 unannotated drivers have no load and are counted
       apart``, ``idle_ratio: FAIL, parasitics for 95.98% of drivers, below
       99%``. Without the setting, r35's own SPEF failed at 98.41%
   * - the 5 ps bound on the timing models (``flow/parent_check.tcl``,
       ``model_excess_limit``)
     - layout L3 of run r34, with the models taken without derates in the
       parent
     - ``parent: ss setup the model reads more than 5.0 ps over the block at
       22 ports: dec_first 7.1 ps, dec_last 7.8 ps, dec_valid 8.1 ps, irq
       8.0 ps, ...``, exit 1
   * - sequence bench (``make sim-sequence``, ``tb/mrc_sequence_tb.sv``)
     - a scratch copy of the RTL that clears the result offsets for PAIRS 1
       in place of 0, named by a scratch design description; and the
       bench run with ``+test=bogus``
     - ``BENCH FAIL 245 failed checks, first: decoder: beat 0 (pass 1, n 0)
       is 0x9ff00, expected 0x9fe01`` and ``sim: mrc_sequence_tb exited with
       1``, make failed; ``unknown test 'bogus'``, exit 1
   * - extra cases (``model/test_extra_cases.py``, ``make model-test``)
     - the generator changed to write ``align_off`` with PAIRS 192; and
       the committed ``align_off/rx0.hex`` with one word changed
     - ``AssertionError: assert 192 == 0`` and ``AssertionError: rx0.hex``,
       each test failed
