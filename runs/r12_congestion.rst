Global-route overflow at the memories
=====================================

The release layout (r10, 4b89a6b) ends global route 24 tracks over the
adjusted capacity. We looked for the cause on its reports and tried three
fixes on the release netlist, then one more on the netlist of release 1.1.
None cleared the overflow, so the adjustments stay as they are and the
target stays open.

Cause
-----

- 20 of the 24 edges lie over the north pair of back-to-back memories, bank 1
  way 1 and bank 2 way 0 (x = 174.7 to 208.1 um), in the rows next to the
  channel (y = 109 to 136 um). The layer that runs out is M6, the only
  east-west layer over a memory, with 6 tracks a gcell there. It is full
  across the whole width of the pair, not only at the pin edges.
- Of 194 M6 crossings of the pair in those rows, 87 are bank 1's own nets
  and 51 its read data (``rd_out``), for example ``_031945_`` from way 1's
  ``rd_out[2]`` at x = 174.7 um to ``c_read`` registers at x = 222 um.
- Bank 1's logic is split across the pair: 1,615 of its 4,448 registers sit
  in bank 2's strip, a third of the row registers and 525 of the 704 result
  queue records among them. A bank needs about 2,470 um2 at placement and its
  half strip offers about 2,330 um2 at a density of 0.55, so the placer
  spreads every strip evenly and each bank spills past its memories.
- At the overflowing edges about half of the M6 load is wires that cross the
  pair and half is wires that climb onto the memory edge and jog over it.

Attempts
--------

The first three ran from the netlist of release 1.0 to ``10_groute`` on 4
threads. Cells are standard cells without taps and fill, counted from the
stage's DEF.

===  =====================================================  ======================================  ==========  =======
run  change and the cause it aims at                        overflow (where)                        setup, GR   cells
===  =====================================================  ======================================  ==========  =======
r10  none                                                   24 (M6 20, M2 2, M4 2; north pair)      +30.27 ps   102,235
A1   each bank's registers fenced into its own strip        global route stopped (GRT-0116)         -9.66 ps    115,823
     during global placement (bank 1 split over the pair)                                           (CTS)       (CTS)
A2   ``place_density`` 0.55 to 0.65, so a bank fits its     106 (M6 75, M4 20, M2 11; many memory   +25.25 ps   101,803
     own strip                                              edges and the channel)
A3   the memories' signal nets weighted 4 in global         80 (M6 46, M4 25, M2 9; channel near    +9.86 ps    104,867
     placement (read data crossing the pair)                pin edges)
A4   release 1.1 netlist: M6 power straps cut at every      107 (M6 102; along every memory edge)   not run     not run
     memory, since the memories take their supply from M4
     through M5
===  =====================================================  ======================================  ==========  =======

- A1: the fences shut every other cell out of the strips, which left 87% of
  the top's room in use, and placed wire length went from 0.99 to 3.9 m.
- A2 and A3 helped at the target: M6 crossings of the north pair fell from
  566 to 501 and 474, and A3 cleared the pair. The overflow moved to other
  memory edges and the channel, so M6 is near its capacity at every memory
  edge.
- A4 raised the M6 resource from 937,320 to 985,761 tracks, but the router
  then ran more wires over the memories and the overflow rose along every
  memory edge (x = 91, 124, 174 and 207 um). The patch was not kept.
- A2 went to GDS once in its own folder with 0 router DRC markers, setup
  +31.55 ps at the flow's finish and 102,881 cells. Sign-off, the own checks
  and IR drop were not run on any attempt.

A fix at the cause would have to keep each bank's logic and the merge's
transport registers out of the neighbouring strip, by regions that take a
cell by its connections and still admit repair buffers, or by a wider east
strip for the merge. Neither was tried.
