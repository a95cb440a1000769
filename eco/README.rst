Functional ECOs
===============

Release 1.1 adds the read-only register CHANGES (0x02C), the number of
decisions that the last pass of a RUN changed, by a functional ECO on the
routed database of release 1.0. The function and its build are given in the
specification's Decision changes section, and the register in the interface
document.

The sources in ``rtl/``, ``model/``, ``tb/`` and ``tests/`` stay those of
release 1.0, so ``make`` still rebuilds the release 1.0 database and its
sign-off. Every source change of the ECO is in one patch, ``eco1.patch``,
made against release 1.0 with paths one level deep (``a/rtl/...`` and
``b/rtl/...``). The test cases are generated, so the patch holds the
generator's change and the copy's cases are written again by it.

What the patch changes
----------------------

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/mrc_adapt.sv``
     - New output ``decision_pair``, from a 2-bit copy register
       (``decision_copy``) that equals the decision history bits holding b_2n
       and b_2n+1 of the previous pass in the cycle where y of pair n is
       written into its output FIFO entry
   * - ``rtl/mrc_output.sv``
     - Each of the 32 entries gains two bits of old decisions, loaded with
       its sample. When the pair's new decisions are written into the entry,
       the number of bits that differ is registered (``changed_count``), and
       the 16-bit counter ``changes`` adds it in the next cycle
   * - ``rtl/mrc_sequencer.sv``
     - Clears the counter at each pass start, enables it from pass 2 on, and
       loads ``result_changes`` when the last pass ends, before DONE
   * - ``rtl/mrc_regs.sv``
     - CHANGES at 0x02C, read-only, reset by ``hresetn`` and copied from
       ``result_changes`` at the done event of a RUN
   * - ``rtl/mrc.sv``
     - Connects the new signals between the units
   * - ``model/mrc_model.py``, ``model/test_model.py``,
       ``model/gen_cases.py``
     - The count in the reference model, its self-tests, and the expected
       count in the generated cases
   * - ``tb/mrc_tb.sv``
     - Reads CHANGES after every multi-pass RUN and at each reset, and checks
       it against the case
   * - ``design.json``
     - The testbench section, as the new stimulus needs it

Applying it
-----------

``make eco1-copy`` writes the patched copy under ``build/eco1/src``. It
copies ``rtl``, ``model``, ``tb``, ``tests`` and ``design.json`` there,
applies the patch with ``patch -p1``, writes the test cases again with the
patched ``model/gen_cases.py``, and then runs ``scripts/eco_copy.py`` on the
copy, which prefixes every path in the copy's ``design.json`` with the copy's
folder. Synthesis, the simulator and the ECO's sign-off configuration
(``signoff/mrc_eco1.toml``, design ``mrc-eco1``) then read the copy's sources
instead of those of release 1.0.

By hand, from the repository's root, with ``DIR`` a new folder::

    mkdir -p DIR
    cp -r rtl model tb tests design.json DIR
    patch -d DIR -p1 < eco/eco1.patch
    (cd DIR && python3 model/gen_cases.py --out tests/cases)
    python3 scripts/eco_copy.py DIR

The last step is needed only when the tools are to read the copy.
``eco_copy.py`` stops if a file that the description names is missing from
the copy.

The patch is written with ``make eco1-patch ECO1_EDIT=FOLDER`` from an edited
copy, against the sources of the checked-out commit.

Metal fix B1 (release 1.4)
--------------------------

Release 1.4 changes revision B's layout in metal alone. A read of CMD
(0x004) with ``hsize`` 2 now gives OKAY with 0 and no wait state, as every
other readable register does, so a debug port that dumps the mapped
registers in turn no longer stops at CMD. ID[7:0] is the fix level of the
register file and reads 0x02, so ID reads 0x4D524302. A CMD read with another
``hsize`` or an unaligned address still gives ERROR, and a CMD write is
unchanged. The interface document gives the function.

The change is a second patch, ``eco2.patch``, made against release 1.1's
sources (release 1.0's with ``eco1.patch`` applied) with paths one level
deep, as for the first. The reference model answers no bus transfer, so the
model and the test cases stay as release 1.1 has them.

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/mrc_regs.sv``
     - The CMD read term leaves ``early_error``, and ``ID_VALUE`` becomes
       0x4D524302
   * - ``tb/mrc_tb.sv``
     - ID is expected as 0x4D524302. A CMD read must give OKAY with 0 in
       one data cycle back to back with reads of a bad ``hsize`` or address
       (which must still give a two-cycle ERROR), just before a CMD write and
       in its wait state and OKAY cycle, while BUSY and in the second ERROR
       cycle of a refused CMD write, during a core reset and an rx reset in
       mid-pass, and in the first cycle after ``core_rst_n``, ``rx_rst_n``
       and ``hresetn`` rise. STATUS is read after each, and the command
       around the reads must run to its end, so that a read is seen to start,
       refuse or disturb nothing

``make eco2-copy`` writes the patched copy under ``build/eco2/src`` in the
same way as ``eco1-copy``, with ``eco2.patch`` applied after ``eco1.patch``,
and ``make eco2-design`` writes ``build/eco2/design.json``, the copy's
description with core_clk at the grade's 0.909 ns. By hand, the second patch
follows the first::

    patch -d DIR -p1 < eco/eco2.patch

The patch is written with ``make eco2-patch ECO2_EDIT=FOLDER`` from an edited
copy, against the checked-out sources with ``eco1.patch`` applied. The edited
copy is made by hand as above, without ``eco_copy.py``, so that its
``design.json`` keeps the repository's paths.
