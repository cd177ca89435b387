r24: release 1.4
================

Commit c0652a6. ``make signoff SIGNOFF_RUN_FLAGS=--release`` ran from a clean checkout with an
empty build folder, on 4 threads for each tool, and took 121 minutes. Every step passed (31 of 31).
It rebuilt release 1.3 and signed it off with ``signoff/frc.toml``, then built the ECO on that
layout and signed it off with ``signoff/frc_eco2.toml``, both with ``--release``. Both ended in
SIGNOFF PASS with no open item, and both record checks passed on all 17 figures, ``frc`` against
r22's and ``frc_eco2`` against r23's figures in ``runs/signoff.csv``. CI passed 19 of 19 in 28
minutes in a fresh clone of the same commit with an empty HOME.

Steps of ``make signoff``::

    platform synth eq gds gds-check eq-final flow-check route-gate hold-count
    checks checks-faults bench-random-start final-random-start final-random-start-fault
    signoff-run eco-src eco-synth eco eco-gds-check eco-eq-final eco-flow-check
    eco-route-gate eco-hold-count eco-checks eco-checks-faults eco-bench-random-start
    eco-bench-random-start-fault eco-signoff-run views-check views-faults lef-pins
    31 passed, 0 failed

Release 1.3's sign-off (``frc``) ended ``SIGNOFF PASS frc: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`` with its record 17 of 17, as in r22. Excerpt of the ECO's::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 83 s
    PASS  coverage     3 of 3 items passed, 242 s
    PASS  mutants      2 of 2 items passed, 324 s
    PASS  slack        36 of 36 items passed, 364 s
    PASS  frozen       11 of 11 items passed, 385 s
    PASS  equiv        6 of 6 items passed, 448 s
    PASS  lvs          7 of 7 items passed, 554 s
    PASS  power        4 of 4 items passed, 739 s
    PASS  ir           2 of 2 items passed, 925 s
    PASS  drc          3 of 3 items passed, 936 s
    PASS  clocks       16 of 16 items passed, 1468 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The flow rebuilt release 1.3's ``final.def`` byte for byte, and the ECO its r23 layout. Its figures
equal r23's (runs/r23_eco.rst): 0 cells added, removed, resized or moved, 58 nets routed again, no
change on M6, M7, V5 or V6, setup +29.9 ps at SS (+801.7 ps in shift), hold +7.75 ps at FF, 69.7 mW,
IR drop 1.35%, clock skew 46.4 ps, port-register skew 17.6 ps, clock-pin slew 24.5 ps at TT, mutants
28 of 30 and 18 of 20, coverage 100% and 99.6%.

The own checks on the ECO's layout: ``make eco-flow-check`` 10 of 10 and 21 faults caught, ``make
eco-checks`` 5 of 5 and ``make eco-checks-faults`` 5 of 5, ``make eco-hold-count`` 4,562 against
4,571, ``make eco-eq-final`` EQUIVALENT, the patched bench's reset runs 26 of 26 on the routed
netlist and their fault run 7 of 7. The views, built from the ECO's layout, read back equal to its
sign-off in all four checks (+29.88 and +801.72 ps setup, +7.75 ps hold in both modes), every port
group of the models within 30 ps of flat timing, and their five faults caught. ``make lef-pins``
found none of the 911 pins different from release 1.2's table, which release 1.3 also holds.

After the release run, ``signoff run --record`` of both configurations on the same build ended in
SIGNOFF PASS (``frc_eco2`` 29 passed in 25 minutes, ``frc`` 28 passed in 30 minutes) and renewed
``runs/signoff.csv`` for both. The renewed figures equal those already in the file, so it did not
change.
