r28: the release run of 1.5
===========================

``make signoff SIGNOFF_RUN_FLAGS=--release`` from a clean checkout of commit 1f08bc9, on 4 threads,
in a build folder that started empty. All 18 steps passed in 94 minutes, and the sign-off run ended in
**SIGNOFF PASS** (29 passed).

The checkout rebuilt r27's layout: ``final.def`` and ``final.v`` are byte for byte those of the
build that r27 signed off. The sign-off run compared its figures with the frc rows that r27 wrote
to ``runs/signoff.csv`` (record 17 of 17). ``signoff/pending`` is empty.

==============================  ===================================================================
step                            result
==============================  ===================================================================
gds-check                       no shape on M8, M9, V7 to V9 or Pad
eq-final                        EQUIVALENT
flow-check                      floorplan 10 of 10 and its 24 faults (the made used spare among
                                them); bank split 7 of 7, worst bank 5 with 897 of 4,450 registers
                                outside its area (20.2%), and its 11 faults
route-gate                      no router marker, wiring fault or negative slack
hold-count                      3,426 hold buffers of 4,571
checks                          scan, reset, layout, clocks (core_clk skew 42.4 ps), spares: 5 of 5
checks-faults                   5 of 5 (scan 12, reset 3, layout 12, clocks 12, spares 22 items)
bench-random-start              8 of 8 seeds on the RTL
final-random-start              24 of 24 runs on the routed netlist (26 items)
final-random-start-fault        10 of 10 items: 8 of 8 runs fail first on the WINDOW read-back
                                with bit 0 wrong, and a copy whose bench fails first on INFO does
                                not count
signoff-run                     SIGNOFF PASS, 29 passed (frozen, antenna, rebuilt, levels and faults not
                                applicable); record 17 of 17 against r27
views-check                     3 of 3: abstract of 911 pins and M1 to M7 obstructions; 30 port
                                groups of the models within 30 ps of flat timing (largest 13.0 ps,
                                scan hold at FF); read-back slacks +7.60, +44.34, +7.60 and +806.42
                                ps against sign-off's +7.60, +44.35, +7.60 and +806.42 ps
views-faults                    5 of 5 edited copies caught (a moved pin, a pin on another layer, no
                                M6 obstruction, a missing setup arc, core_clk at 899 ps)
lef-pins                        911 pins, 0 differ from release 1.2's table; 3 faults caught
==============================  ===================================================================

The figures equal r27's to the last digit: setup +44.3 ps (func SS) and +806.4 ps (shift SS),
hold +7.6 ps at FF, power 68.9 mW, IR drop 1.29%, clock skew 48.0 ps, port skew 20.0 ps,
clock-pin slew 25.6 ps at TT, 1.304 m of wire, 18,348 um2 and 99,780 standard cells with the
spares, 0 router and DRC markers (105,575 markers in the 13 stock rules not judged), LVS clean,
mutants 28 of 30 and 18 of 20, coverage 100% and 99.6%, rate 1,638 and latency 9. r27 gives them
against release 1.3's and the worst paths.

One port group of the models reads lower than flat timing: scan hold at FF in func is -0.5 ps on
the model against +12.5 ps flat, within the check's 30 ps, so a chip run on the model reports a
hold miss there that the block does not have (doc/integration.rst, Views).

CI (``.ci/run``) passed 13 of 13 in 22 minutes in a fresh clone of 1f08bc9 with an empty HOME,
beside this run.
