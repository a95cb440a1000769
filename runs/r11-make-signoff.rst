r11: make signoff from a clean clone
====================================

``make signoff`` ran in a fresh clone of f0c829e, beside the lock that the
sign-off command compares, with an empty build folder. It built the layout to
GDS with its ECO stage and the hand-off views, ran the sign-off command in
full and then the project's own checks. It took 80 minutes on 15 cores, most
of it the sign-off command (about 47 minutes) and the gate-level workload of
the idle ratio (about 27 minutes).

The final DEF was the same as in r09 and r10, and every figure repeated::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    final checks at ss: all passed
    final checks at ff: all passed
    mrc_scan_tb: PASS
    mrc_reset_tb: PASS
    idle_ratio 3.96
    idle_ratio: PASS, at most 15%

This is the run that signs the design off: a clean build from committed files
that ends SIGNOFF PASS with the project's own checks passing.
