r29: release 1.6's mends through the layout, four builds
========================================================

Release 1.6 mends three defects of release 1.5 in the RTL (the first-time floor, the event-time sums
near the top of their range, and a register write taken as the core logic goes into reset) and adds
the memory's check derates to both SDCs. Each build below ran ``make gds`` on 8 threads from synthesis,
and was judged at global route and at the routed stage's own report; the last one went on to the
recorded sign-off (r30).

========  ====================================  ===========  ============  ==========  ============  ===========
build     sources                               synthesized  global-route  wire, GR /  setup, hold   outcome
                                                cells        overflow      routed (m)  (router, ps)
========  ====================================  ===========  ============  ==========  ============  ===========
B0        release 1.5's RTL, derates (9e49306)  83,227       35            1.530 /     +28.4, +6.9   reference
                                                                           1.277
B1        first RTL revision (3c96664)          84,386       170           1.562 / --  -150.7, +8.3  dropped
B2        second revision (a7009e4)             84,590       68            1.592 /     +25.8, +8.4   sign-off
                                                                           1.327                     run, kept
                                                                                                     for figures
B3        B2 with the reset's delay registers   84,590       88            1.555 /     +28.1, +8.2   seeds kept
          in the west start group (0f841d7)                                1.291
B4        horizons frozen through the           83,760       89            1.528 /     +28.3, +7.8   recorded
          first-time hold, no cap (5713f8b)                                1.276                     (r30)
========  ====================================  ===========  ============  ==========  ============  ===========

B1. Synthesis estimated that ``cfg_clk`` missed by 160 ps, and the router's setup slack was -150.7 ps,
on the paths from the synchronized core reset through the direct mask of the AXI4-Lite readies to their
ports. Launched by ``core_clk`` between two ``cfg_clk`` edges, such a path has 909 ps less the port's
900 ps of output delay. Its overflow of 170 tracks sat on M6 along the south edge, where bank 4's result
multiplexers had been placed in bank 5's strip and sent their bus east to the merge under the memories.
The second revision registers the readies from the synchronizer and moves the core logic's reset two
registers later.

B2 signed off everything but the bench checks, whose bench was still release 1.5's: setup +31.1 ps,
hold +7.1 ps with the memory's check derates, power 69.2 mW. Its 1.327 m of routed wire missed release
1.1's 1.315 m, and its cell area (18,650 um2 with spares) and hold buffers (4,524 of a budget of 4,571)
came close to or above their bounds. Two causes were found:

- The two new delay registers of the core reset belonged to no start group, so they, and with them the
  root of the reset tree, started anywhere. In B3 they start over the west strip beside the reset's
  synchronizer, as the synchronizer did before. The wire came back to 1.291 m; the overflow moved by 20
  tracks, inside the draw-to-draw spread that r26 measured (20 to 40 tracks).
- The cap of each queued term by its feed's watermark put a 57-bit comparator for each feed into each
  bank, 12 in all, about 1,150 synthesized cells. B4 freezes the horizons through the first-time hold
  instead, which the hold needs anyway.

B4 has 100,943 standard cells with the spares (99,959 without), 18,394 um2 with the spares, 4,240 hold
buffers, 1.276 m of routed wire, and its worst bank keeps 84.3% of its registers at home (bank 5, 700 of
4,451 outside). The overflow of 89 tracks (M4 58, M6 16, M2 15) lies at the mouths of the strips and
at the memory corners, as in r26; it stays the listed miss.

The memory's check derates cost hold buffers at the memory inputs: 4,524 in B3 against 3,426 in
release 1.5's r27 with the cap's netlist, and 4,240 in B4.
