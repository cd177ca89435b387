r32: the release run of 1.6
===========================

``make signoff SIGNOFF_RUN_FLAGS=--release`` ran from a clean checkout of commit 6c16107 into an
empty build folder, on 4 threads, on a machine that ran a CI run (``.ci/run``) of 09d2517 in its
first 28 minutes. It started at 07:13 and ended at 09:14 UTC on 2026-12-27 (121 minutes), with every
step passed::

    SIGNOFF PASS frc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    18 passed, 0 failed

The RTL, constraints and flow of 6c16107 are those of 5713f8b, which r30 recorded. ``final.def``
and ``final.v`` of this build equal, byte for byte, those of r31's build (and r30's layout). The
GDS and the views' SPEF differ from r31's only in their date stamps (the library and structure
headers of the GDS, ``*DATE`` of the SPEF), and the views' netlist, LEF, Liberty models and SDCs
are equal. Every figure of the sign-off equals r30's: setup +30.2 ps at SS (func), hold +7.03 ps at
FF, 68.9 mW, 1.276 m of wire, 18,394 um2 of cells, 1,620 records per 1,000 cycles, latency 9.

The sign-off's levels, with the seconds from its start::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 85 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  mutants      2 of 2 items passed, 440 s
    PASS  equiv        6 of 6 items passed, 444 s
    PASS  slack        36 of 36 items passed, 602 s
    PASS  lvs          7 of 7 items passed, 654 s
    PASS  gatesim      24 of 24 items passed, 943 s
    PASS  power        4 of 4 items passed, 1240 s
    PASS  drc          3 of 3 items passed, 1391 s
    PASS  ir           2 of 2 items passed, 1493 s
    PASS  sdc          21 of 21 items passed, 2242 s
    PASS  goals        6 of 6 items passed, 0 s

(and size, structure, placement, design, grid, macros, crossings, electrical, parasitics, corners,
rtl, routing, exceptions, clocks and constrained, each passed.)

The project's own steps, in the order that ``make signoff`` runs them:

- ``make eq-final``: the routed netlist EQUIVALENT to the RTL.
- ``make gds-check``: no shapes on V7, M8, V8, M9, V9 or Pad.
- ``make flow-check``: utilization 57.93%, aspect 1.5011:1, macros, keep-outs, 909 pins, 16 chains
  of 1,913 to 1,914 flops with the 41 spare flops in none, layers M2 to M7, M6 straps 14.4%.
- ``make route-gate``: 0 router markers, 0 wiring faults, 0 antennas; the router's setup +28.34 ps
  and hold +7.83 ps.
- ``make hold-count``: 4,240 hold buffers (at most 4,571).
- ``make checks``: scan 4 of 4, reset X 1 of 1, layout 5 of 5, clocks 8 of 8, spares 5 of 5.
- ``make checks-faults``: every fault caught, scan 12 of 12, reset X 3 of 3, layout 12 of 12,
  clocks 12 of 12, spares 22 of 22.
- ``make bench-random-start``: the random-start bench on the RTL, seeds 1 to 8 passed.
- ``make final-random-start``: 26 of 26, the 24 runs (minimum, core and cfg resets from 8 start
  states) on the routed netlist and its start-state check, in 1,119 seconds.
- ``make final-random-start-fault``: 10 of 10 in 644 seconds::

      INFO pin A of _087039_ (NOR2x1_ASAP7_75t_L) in front of u_csr.window[0]$_DFF_P_ tied to 1'b0
      PASS fault_reset_cut: 8 of 8 runs fail first on 'read of 04 gave ...' with bit 0 off
      PASS fault_other_failure: the cut not counted, first line ERROR edge 19: INFO read 46520206, expected 46520308

- ``make views-check`` 3 of 3: the abstract's 911 pins, size and obstructions on M1 to M7; 30 port
  group rows of the models within 30 ps of flat timing, the largest +19.8 ps (scan hold, SS), and 78
  single-port checks beyond 30 ps without failing it; the netlist, SPEF and SDC give the four
  sign-off slacks within 1 ps.
- ``make views-faults`` 5 of 5 and ``make lef-pins`` (911 pins in the reference, 0 differ, its three
  faults caught).

This is the first release run of 1.6 in which every step passed. r31, from e15f793, failed
``make final-random-start-fault`` (``runs/r31_release.rst``); the check as it stands since 85b0928
passed here as part of the whole run.
