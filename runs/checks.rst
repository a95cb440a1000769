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
