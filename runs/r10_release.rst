Release 1.0
===========

Commit 4b89a6b. ``make signoff SIGNOFF_RUN_FLAGS=--release`` ran from a clean
checkout with an empty build folder, on 4 threads for each tool, and took
52 minutes. Every step passed (14 of 14), and the sign-off with
``--release`` ended in SIGNOFF PASS with no open item. Its record check
compared the run with ``runs/signoff.csv`` of r09 and passed on all 17
figures. The figures equal r09's to the last digit: synthesis and layout
repeat exactly at a fixed thread count, and the commits between c41d74f and
4b89a6b added a testbench case and the formal proof, and changed the views'
read-back and the flow's default kit path, none of which moves a figure.

Steps of ``make signoff``::

    platform synth eq gds gds-check eq-final flow-check route-gate checks
    checks-faults bench-random-start views-check views-faults signoff-run
    14 passed, 0 failed

Excerpt of the run's summary::

    PASS  mutants      2 of 2 items passed, 420 s
    PASS  drc          3 of 3 items passed, 1031 s
    PASS  ir           2 of 2 items passed, 1064 s
    PASS  routing      6 of 6 items passed, 1109 s
    PASS  clocks       16 of 16 items passed, 1982 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==============================  ================
figure                          r10 (4b89a6b)
==============================  ================
setup slack, func SS            +38.0 ps
setup slack, shift SS           +830.7 ps
hold slack, FF                  +9.9 ps
clock-pin slew at TT            50.2 ps
port-register skew              13.9 ps
static IR drop                  2.05%
power at the workload           104.9 mW
placed standard cells           103,767
die area                        60,139 um2
mutants, all and control        29 of 30, 19 of 20
coverage, lines and branches    100%, 99.6%
bench rate and latency          1,638 and 9
router and DRC markers          0 and 0
==============================  ================

The worst paths are those of r09. The views' read-back in this run compared
with the recorded figures and passed 3 of 3, and its five faults were each
caught. CI (``.ci/run``) passed 13 of 13 in 19 minutes in a fresh clone of
the same commit with an empty HOME.

Not run here: ``make model`` and ``make formal``, which lie outside the
sign-off (both passing at e6b4a4f and 0d85957).
