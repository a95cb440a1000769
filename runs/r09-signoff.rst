r09: the committed flow to GDS, and a whole sign-off run
=========================================================

``make gds check-final`` ran from a clean build folder on commit d0a383a (RTL
of 2c15628), and gave r08's layout exactly. The sign-off command then ran in
full with ``--record`` (``runs/signoff.csv``), in both modes at SS, TT and FF.
It took 49 minutes.

Of its checks 27 passed and none failed on the design. Two failed on the
pending list alone, because the rows no longer had anything to cover::

    FAIL  slack   42 of 43 items passed
          fail pending/hold/shift/*: nothing fails under the pending row
          mrc:slack:hold/shift/*: remove the row
    FAIL  record  0 of 1 items passed
          fail pending/*: nothing fails under the pending row mrc:record: remove the row

The shift-mode hold miss at the rx lanes (-62 ps in r05) is gone with the lane
delays. The placement, port buffer and RTL checks that r05 failed now pass:
the receive region was fixed in ce6c770, and the rtl check pairs the
multi-dimensional arrays through the ``[[retimed]]`` entry, which it notes as
not changed in its random cycles for 20 registers. Both rows came off
``signoff/pending`` after this run, with the project's rows for the lanes,
the core clock insertion and the idle ratio, whose scripts now pass.

.. list-table::
   :header-rows: 1

   * - figure (sign-off command unless noted)
     - r05
     - r09
     - limit
   * - setup slack, worst of both modes and three corners
     - 0.000 ns
     - +25.9 ps
     - 0
   * - hold slack, worst of both modes and three corners
     - -62 ps (shift, SS)
     - +3.5 ps
     - 0
   * - power on the workload, estimate (typical-only SRAM views)
     - 137.4 mW
     - 137.2 mW
     -
   * - cells after routing (flow report)
     - 47,372
     - 47,508
     - about 50,000
   * - core_clk insertion at SS, extracted (check-final)
     - 346.1 ps (flow, placement wires)
     - 325.3 ps
     - 350 ps

The full summary is in ``signoff-r09/summary.txt``. TAPS stays at 10: the
routed design has 47,508 cells after the tree, hold repair and the ECO, and
10 is the largest value the specification allows, so no other value comes
nearer 50,000.
