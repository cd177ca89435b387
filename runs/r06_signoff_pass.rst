Sign-off pass at RTL freeze
===========================

Commit fd42cd5, netlist of 0d49e58, outline frozen. The flow ran from the
netlist to GDS in 4 min 10 s on 8 threads and the whole sign-off with
``--record`` in 38 min (``build/signoff-r3``).

Against r05 the memories' clock leaves are driven by BUFx12f, which took the
worst register clock-pin slew at TT from 91.3 ps (36 pins over 60) to 55.0 ps.
A routed repair of the clock trees was tried first and undone by the router
itself: it lost 23.8 ps of hold and mended nothing.

==========================  ================  ================
figure                      r05 (bcb4095)     r06 (fd42cd5)
==========================  ================  ================
setup slack, func SS        +33.1 ps          +34.7 ps
hold slack, FF              +6.5 ps           +6.1 ps
clock-pin slew at TT        91.3 ps           55.0 ps
core_clk port skew, SS      15.5 ps           15.5 ps (limit 45)
placed cells                120,960           119,518
cell area                   20,050 um2        19,954 um2
power at the workload       102.8 mW          102.8 mW
IR drop                     1.64%             1.64% (limit 3%)
verdict                     FAIL              PASS
==========================  ================  ================

Excerpt of the run's summary::

    PASS  slack        36 of 36 items passed, 487 s
    PASS  lvs          7 of 7 items passed, 552 s
    PASS  gatesim      24 of 24 items passed, 617 s
    PASS  drc          3 of 3 items passed, 1047 s
    PASS  routing      6 of 6 items passed, 1176 s
    PASS  ir           2 of 2 items passed, 1180 s
    PASS  clocks       16 of 16 items passed, 2250 s
    SIGNOFF PASS frc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks on the same layout (``make checks``) all pass: scan shift
through the 16 chains in both clock relations with no wrong bit, no unknown
control output after reset, floorplan utilization 58.21%, SLVT 4.0% of cells,
strap share 14.4% on M6 and 9.1% on M7, core_clk skew 29.9 ps and insertion at
most 324.6 ps, the two clock means 6.5 ps apart. ``make eq-final`` proved the
routed netlist equal to the RTL.

Not checked: timing with the memory's real views (it has typical views only),
DRC beyond the flow's deck and its 126 sampled windows, and device-level LVS.
