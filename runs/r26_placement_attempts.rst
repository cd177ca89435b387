r26: placement by bank, the attempts and the one kept
=====================================================

r25 found that the quadratic start of global placement puts every bank and the merge in a heap in
the middle of the core, and that spreading, not a net, decides which strip a bank's cells end in.
Each attempt below starts global placement from places over the floorplan's areas and was judged
at global route on the full folded design (release 1.5's RTL, 9fdbc42 and later), on 3 or 4
threads. The placer's seed was varied where a figure looked close, because the overflow moves by
20 to 40 tracks from draw to draw while the wire length moves by under 1%. Earlier attempts that
do not count again: fences (r12) and INCLUSIVE regions for each bank's registers during the whole
of global placement (r19).

The start places (``flow/seed_places.py``): registers take their group by name (a bank, the merge,
or the ingress units and register block), and every other cell the group whose named cells it
reaches in the fewest steps over nets of up to 64 pins, or none on a tie. Each grouped cell starts
at a random place over its group's area (the bank's area, the east strip for the merge, the west
strip for the ingress units and register block), and the rest among their neighbours.

====  ============================================  ======================  ====================  ==========  =====
      change, on release 1.3's flow                 overflow, tracks        wire at global route  worst bank  kept
                                                    (draws)                 (m)                   outside
====  ============================================  ======================  ====================  ==========  =====
--    none (release 1.3's flow)                     1,231                   1.624                 71.8%       --
A1    start places over the own area (strip and     113 and 329 (two ways   1.713 and 1.772       --          no
      channel half), one pass                       of grouping)
A2    A1, and a first pass held to the areas by     94                      1.638                 24.7%       no
      regions, then a free pass
A3    A2 at density 0.60 (0.55 before)              83, 111, 59             1.598 to 1.600        18.0%       no
A4    A3 with the channel in front of each strip    92, 74, 91              1.662 to 1.676        --          no
      capped at 40%
A5    A2 at density 0.62                            59, 96, 96              1.563 to 1.579        --          no
A6    A5 with each merge input's registers over     66, 88, 86              1.594 to 1.602        --          no
      its row's half of the east strip
A7    a bank's area is its strip alone (no          55, 43; then 53, 47,    1.622 to 1.643;       --          no
      channel), density 0.60, then 0.62             58                      1.599 to 1.618
A8    A2 at density 0.65, then 0.70                 88, 75, 99; then 107    1.506 to 1.523;       --          no
                                                                            1.486
A9    A7 at density 0.65                            72, 41, 45              1.573 to 1.593        17.4%       no
A10   A7 at density 0.70                            46, 62, 92              1.543 to 1.552        20.2%       yes
A11   A7 at density 0.75                            62, 90                  1.500 to 1.508        --          no
====  ============================================  ======================  ====================  ==========  =====

The first figure of each row is the placer's default seed, which the flow keeps. ``worst bank
outside`` is the largest share of a bank's registers outside its own area at ``place.def``, where
it was measured; release 1.1's is 60.6%.

- Starting from the areas cures the split at once (A1). Holding the groups to their areas in a
  first pass (A2) lets the cells order themselves inside the strip before the free pass, and took
  the wire length from 1.77 to 1.64 m.
- The remaining overflow is on M4 and M2 in the channel, at the mouths of the strips, where the
  feed broadcast and the results pass the queue logic of the banks beside them. Capping the
  channel in front of the strips (A4) and sending the results along their row to the merge (A6)
  did not lower it beyond the draw-to-draw spread.
- Keeping the channel out of a bank's area (A7) leaves it to the through traffic and halved the
  overflow (about 50 against 85 over three draws), for a longer wire.
- Raising the density shortens the wire at every step (A3, A5, A8, A9 to A11) and does not change
  the overflow beyond its spread. At 0.70 a bank's 2,380 um2 of cells fit its 42 x 84 um strip
  (0.68), which is why A10 is kept rather than A11.

The kept flow
-------------

A10 at commit 8c0981f, to GDS on 4 threads (``make gds`` in about 3 minutes):

=================================  ========================  ========================
figure                             release 1.3 (r22)         release 1.5 flow
=================================  ========================  ========================
global-route overflow              2,139 tracks              46 tracks (M4 28, M6 10,
                                                             M2 8)
wire length, global route          1.671 m                   1.552 m
wire length, routed                1.398 m                   1.295 m
worst bank outside its own area    68.1% (bank 4)            20.2% (bank 5)
setup and hold, router's figure    +29.9 and +7.7 ps         +26.7 and +9.4 ps
                                   (sign-off)
router markers                     0                         0
standard cells (with spares)       101,828                   100,420
cell area (with spares)            18,497 um2                18,376 um2
hold buffers                       4,562                     4,240
=================================  ========================  ========================

Of the 46 tracks, 36 lie in the channel: 14 at the mouths of the middle strips (x 125 to 175), 18
in front of the west strips beside the ingress units (x 25 to 100) and 4 near the east pair; the
other 10 are at memory edges in the rows. No bank crosses its memories
to its own memory pins any more (``runs/bank_nets.py`` counts 0 such nets on every pair).

.. image:: r26_congestion.png
   :width: 560

The kept flow at global route, coloured as in r25: each column's banks in their own strips, the
merge in the east strip and the ingress units in the west.

Not done: routing and sign-off of the attempts that were not kept (their figures are the router's
at global route). The sign-off of the kept flow is r27, where the own clock check failed on this
flow's tree and the clock-tree stage changed (3bb2a8e): r27 gives the released figures.
