r18: release 1.1's layout timed at 0.909 ns, the grade's starting point
=======================================================================

Before the grade was built, release 1.1's routed database (ECO 1's layout,
``build/eco1/final.odb`` of the r17 build, final DEF sha f9e19802) was timed
with the grade's constraints. Mode func, ``core_clk`` at 909 ps, every
crossing and both reset pins bounded at 909 ps (G1), the SS corner with 5%
OCV and the clock uncertainty. The script is ``flow/timing_survey.tcl``
(``make 1g1-survey``), run in the router's timer on the LVT and SLVT SS
libraries with the SRAMs' typical views and their 10% derate.

Two sets of parasitics were read. The sign-off command's SS SPEF of r17
(``SURVEY_SPEF=build/signoff/mrc-eco1/parasitics/SS.spef``) is the one the
figures below come from. The flow's own extraction
(``build/eco1/views/mrc_ss.spef``) reads about 6 ps worse on the same paths.

.. list-table::
   :header-rows: 1

   * - database, parasitics
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
   * - release 1.1, sign-off SPEF
     - -73.6
     - -14.1
     - 809
   * - release 1.1, flow's SPEF
     - -79.3
     - -19.6
     - 1,040
   * - release 1.0 (r17), sign-off SPEF
     - -73.6
     - -14.1
     - 813

Release 1.0's database timed the same way but with the 1.0 ns bounds was
planned at WNS -72.8 ps, TNS -12.8 ns and 742 endpoints. The bounds of 909 ps
add no failing endpoint here, because every crossing and reset path keeps
more than 600 ps. The difference comes from the timer and libraries, which
were not the same. Run with the 1.0 ns bounds, this script was not.

Failing endpoints by unit and band (release 1.1, sign-off SPEF)::

    instance               endpoints     worst_ps  worst endpoint
    g_reader                       5        -43.9  g_reader[1].u_reader.samples_left[19]
    u_adapt                      408        -73.6  u_adapt.copy0[2][33]
    u_aligner                    109        -37.3  u_aligner.sad0[251]
    u_equalizer                   63        -59.6  u_equalizer.record_sum0[36]
    u_sequencer                    1        -26.0  u_sequencer.fifo_used[5]
    u_viterbi                    223        -35.4  u_viterbi.path_metric[2][2]

    slack band (ps)        endpoints
    below -50                     23
    -50 to -25                   193
    -25 to 0                     593

Worst paths
-----------

Every worst path is a ripple carry chain of FAx1 cells, which the 1.0 ns
synthesis chose for area. Clock arrivals at launch and capture are within a
few ps of each other once reconvergence is credited.

- Adaptation, ``u_adapt.accumulator[2][48]`` to ``copy0[2][33]``, -73.6 ps.
  The coefficient accumulate (16 bits, 13 carry cells), its saturation and
  the 10-bit copy beside the lane's multipliers, with two hold delay cells on
  the copy's input (64 ps). This is stage t+3 to t+4 of the loop.
- Equalizer, ``window[1][85]`` to ``record_sum0[36]``, -59.6 ps. The
  partial products and the first carry-save rows of one record's sum, stage t
  of the loop.
- Record reader, ``state[0]`` to ``samples_left[19]``, -43.9 ps. A 20-bit
  down counter of samples left, with its load and decrement in one cycle.
- Aligner, ``center_second[1]`` to ``sad0[251]``, -37.3 ps. The absolute
  difference and the running sum of one offset.
- Viterbi, ``path_metric[0][0]`` to ``path_metric[2][2]``, -35.4 ps. Branch
  metric add, the four-way compare (MAJ cells) and the select, one cycle.
- Sequencer, ``dec_ready`` to ``fifo_used[5]``, -26.0 ps. The input's 400 ps
  budget leaves 509 ps, and the FIFO count's add takes the rest.
- Crossings and reset pins: none fails. The worst crossing path, a
  coefficient copy from ``coef_init`` into ``copy0``, keeps +667 ps.

Classes
-------

.. list-table::
   :header-rows: 1

   * - class
     - paths
     - endpoints
     - worst (ps)
   * - recursion: adaptation loop
     - ``u_adapt``, and ``u_equalizer`` (stage t to t+1 of the same loop)
     - 471
     - -73.6
   * - recursion: add-compare-select
     - ``u_viterbi.path_metric``
     - 223
     - -35.4
   * - feed-forward
     - aligner, record readers, sequencer
     - 115
     - -43.9
   * - crossings and reset pins
     - none failing
     - 0
     - \+ 667

The equalizer sums are feed-forward in the plan's sense, but they sit inside
the adaptation loop (the sum y of cycle t+1 gives the error of t+2), so a
register stage there would change the loop delay as one in ``u_adapt``
would.

Closure plan
------------

- All classes: synthesis against 909 ps. Adders then get faster structures
  than the ripple chains above, since the 1.0 ns synthesis had no need for
  them.
- Recursions: no new register stage (G3). Setup repair on extracted wires
  with a margin, SLVT on the cones that stay critical within the grade's
  budget of 10% of cells, and hold repair that keeps setup slack in hand,
  since the loop's accumulators share their inputs with short paths that
  need padding (the hold cells on the worst path above).
- Feed-forward paths: the same levers. A register stage only where the
  reports show that no implementation closes the path, as a second patch.
- Crossings: nothing to do beyond the bounds of G1.
- Floorplan: release 1.1's die, pins and macro places, unchanged unless a
  report shows a cause.

What was not run: the same survey with the 1.0 ns bounds, and hold, which
the grade's own runs judge.
