r18: release 1.2
================

Commit f298ef0. ``make signoff SIGNOFF_RUN_FLAGS=--release`` ran from a clean checkout with an
empty build folder, on 4 threads for each tool, and took 111 minutes. It rebuilt release 1.1
from the frozen sources, signed it off, put the ECO on its routed database and signed that off.
Every step passed (28 of 28), and both sign-off runs with ``--release`` ended in SIGNOFF PASS with
no open item, each with its record check passing on all 17 figures of ``runs/signoff.csv``. The
figures equal r16's for ``frc`` and r17's for ``frc_eco1`` to the last digit, apart from the
mutants of the patched copy, whose bench patch gained the ``c_older[6]`` case after r17.

Steps of ``make signoff``::

    platform synth eq gds gds-check eq-final flow-check route-gate hold-count
    checks checks-faults bench-random-start signoff-run
    eco-src eco-synth eco eco-gds-check eco-eq-final eco-route-gate eco-hold-count
    eco-checks eco-checks-faults eco-bench-random-start eco-bench-random-start-fault
    eco-signoff-run views-check views-faults lef-pins
    28 passed, 0 failed

Excerpts of the two runs' summaries::

    SIGNOFF PASS frc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       6 of 6 items passed, 500 s
    PASS  mutants      2 of 2 items passed, 411 s
    PASS  equiv        6 of 6 items passed, 632 s
    PASS  slack        36 of 36 items passed, 558 s
    PASS  power        4 of 4 items passed, 1022 s
    PASS  rtl          7 of 7 items passed, 1215 s
    PASS  clocks       16 of 16 items passed, 1971 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures
-------

==============================  ================  ================  ================
figure                          r16 (release 1.1) r17 (ECO, record) r18 (release 1.2)
==============================  ================  ================  ================
cells added, removed, moved     n/a               27, 0, 0          27, 0, 0
nets routed again               n/a               73                73
setup slack, func SS            +39.1 ps          +38.8 ps          +38.8 ps
setup slack, shift SS           +809.5 ps         +809.5 ps         +809.5 ps
hold slack, FF                  +5.66 ps          +5.66 ps          +5.66 ps
power at the workload           69.10 mW          69.10 mW          69.10 mW
static IR drop                  1.22%             1.22%             1.22%
clock skew, sign-off            67.6 ps           67.6 ps           67.6 ps
port-register skew              29.6 ps           29.6 ps           29.6 ps
clock-pin slew at TT            26.8 ps           26.8 ps           26.8 ps
placed standard cells           99,781            99,808            99,808
cell area                       18,373 um2        18,376 um2        18,376 um2
mutants, all and control        27 of 30, 18/20   27 of 30, 18/20   28 of 30, 18/20
coverage, lines and branches    100%, 99.6%       100%, 99.6%       100%, 99.6%
bench rate and latency          1,638 and 9       1,638 and 9       1,638 and 9
router and DRC markers          0 and 0           0 and 0           0 and 0
==============================  ================  ================  ================

The release 1.1 part of this run gave SIGNOFF PASS with r16's figures, so ``make`` still rebuilds
release 1.1 from its frozen sources. The views of release 1.2, built from the ECO's
layout, read back equal to the ECO's sign-off in all four checks (func FF hold +5.66 ps, func SS
setup +38.75 ps, shift FF hold +5.66 ps, shift SS setup +809.51 ps), ``make views-faults`` caught
5 of 5 edited copies, and the abstract's 911 pins equal release 1.1's (``make lef-pins``, 0
differ, 3 of 3 edited copies caught).

CI (``.ci/run``) passed 18 of 18 in 25 minutes in a fresh clone of f298ef0 with an empty HOME,
while this run's first half shared the machine.
