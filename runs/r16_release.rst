Release 1.1
===========

Commit 8170a26. ``make signoff SIGNOFF_RUN_FLAGS=--release`` ran from a clean
checkout with an empty build folder, on 4 threads for each tool, and took 48
minutes. Every step passed (15 of 15), and the sign-off with ``--release``
ended in SIGNOFF PASS with no open item. Its record check compared the run
with ``runs/signoff.csv`` of r15 and passed on all 17 figures. The figures
equal r15's to the last digit. The commits between 040df5f and 8170a26
changed a comment in the flow's settings and the documents and records, none
of which moves a figure.

Steps of ``make signoff``::

    platform synth eq gds gds-check eq-final flow-check route-gate hold-count
    checks checks-faults bench-random-start signoff-run views-check views-faults
    15 passed, 0 failed

Excerpt of the run's summary::

    PASS  mutants      2 of 2 items passed, 318 s
    PASS  electrical   13 of 13 items passed, 402 s
    PASS  slack        36 of 36 items passed, 414 s
    PASS  power        4 of 4 items passed, 872 s
    PASS  drc          3 of 3 items passed, 925 s
    PASS  ir           2 of 2 items passed, 1027 s
    PASS  clocks       16 of 16 items passed, 1607 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before and after
----------------

==============================  ================  ================
figure                          r10 (release 1.0) r16 (release 1.1)
==============================  ================  ================
power at the workload           104.9 mW          69.1 mW
cell area                       18,657 um2        18,373 um2
placed standard cells           103,767           99,781
hold buffers                    9,142             4,171
global-route overflow           24 tracks         30 tracks
setup slack, func SS            +38.0 ps          +39.1 ps
setup slack, shift SS           +830.7 ps         +809.5 ps
hold slack, FF                  +9.9 ps           +5.7 ps
clock skew, sign-off            37.7 ps           67.6 ps
port-register skew              13.9 ps           29.6 ps
clock-pin slew at TT            50.2 ps           26.8 ps
static IR drop                  2.05%             1.22%
die area                        60,139 um2        60,139 um2
mutants, all and control        29 of 30, 19/20   27 of 30, 18/20
coverage, lines and branches    100%, 99.6%       100%, 99.6%
bench rate and latency          1,638 and 9       1,638 and 9
router and DRC markers          0 and 0           0 and 0
==============================  ================  ================

The causes found and the fixes are in r11 (hold repair on the release
netlist), r12 (overflow), r13 (clock gating and the flow around it) and r14
(the port buffers). The power, hold and register tables and the worst paths
are those of r15 (r15_record.rst). The views' read-back in this run gave
sign-off's slacks exactly in all four checks, and its five faults were each
caught. ``make hold-count`` read 4,171 hold buffers against its budget of
4,571.

CI (``.ci/run``) passed 13 of 13 in 14 minutes in a fresh clone of 2ff0d9e,
which differs from 8170a26 only in documents, with an empty HOME.

Not run here: ``make model`` and ``make formal``, which lie outside the
sign-off. ``make formal`` passed on the RTL of e7f55d4, and ``make model``
last passed at release 1.0.
