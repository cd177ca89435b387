Global-route overflow
=====================

Netlist of 0d49e58, outline frozen, flow files of 16463a4 with the changes
below. The flow ran from the netlist to GDS in 4 min 19 s on 4 threads
(``make gds FLOW_OUT=build/flowC FLOW_NETLIST=build/C-synth/frc.v
TOOL_THREADS=4``, with a copy of r07's synthesized netlist). The figures before the change come from ``build/flowC0``,
the flow of 16463a4 run again on the same netlist. Its global route gives
the same 7,622 tracks as r07, so it stands for r07 wherever the flow's own
reports are compared.

Cause
-----

Over a memory only M5 to M7 are free, and M6 is the only one of them that
runs east-west. Two thirds of r07's overflow (5,194 of 7,622 tracks) lay on
M6, most of it over the east memory column (bank 2 and bank 5, way 1) from
the south core edge up to the channel, and the rest in the channel beside
it, on M2 and M4.

The 29 um bank strips were too narrow for a bank's pipeline. Global
placement put the merge in the strip of banks 2 and 5, pushed the pipelines
of those banks east of their own way-1 memories, and let banks 1 and 4 fill
the rest of that strip. The wires between a bank's logic and its memory pins
then crossed the east memories on M6. At x = 235 um, over bank 5 way 1, 782
wires crossed the south memory on M6, and 559 of them joined bank 5's own
cells on either side of it. We counted the crossings from the router's
segments and the units from the register names.

============================================  ===========  ===========
M6 wires across one cut through each column   r07          r08
============================================  ===========  ===========
west column (way 0 of banks 0 and 3)          384          835
back-to-back pair, banks 0 and 1              626          1,030
back-to-back pair, banks 1 and 2              1,131        1,035
east column (way 1 of banks 2 and 5)          1,495        841
============================================  ===========  ===========

With 14.4% of M6 under straps and the flow's 0.25 adjustment, one column
of two memories leaves about 1,680 M6 tracks, so the east column ran at 89%
on average with local peaks above capacity. More rounds of global route do
not help: with 100 allowed instead of 50, the r07 placement still ended with
7,622 tracks (``build/flowC0i``).

Fix
---

All changes are in the flow's settings and scripts, and none of them names a
cell of the netlist.

- The bank strips are 50 um instead of 29 um, so the side strips shrink from
  53.8 to 22.4 um (``macro_strip``). The crossings are now spread over all
  four memory columns, and no column carries more than 1,035 wires.
- During global placement the channel over each memory is capped at 20%
  cell density (``channel_density``), because there it is the only stretch
  with M2 and M4 for the broadcast and the results. The caps are taken off
  after global placement, since the taps under them would fail the placement
  check.
- The keep-out beside each memory is 2 um instead of 1 um across its width
  (``macro_halo``), to leave room for the wires into its 269 M4 pins.
- The placement density is 0.55 instead of 0.60.
- The scan chains are stitched in north-south bands instead of east-west
  ones. The links then run mostly on M3, M5 and M7, and the stitch puts in
  one lockup latch instead of three.

Other tries at global route did worse and were dropped: units held to
regions of their own (1,626 and 4,269 tracks with setup slack below zero,
``build/flowC2``, ``build/flowC3``), a wider strip for the east column only
(444, ``build/flowC10``), a lower routability target of the placer (189,
``build/flowC8``), density caps along the memories' pin edges (57 and 111,
``build/flowC21``, ``build/flowC6``), and every second M6 strap cut back over
the memories (61 with +4.8 ps, ``build/flowC20``), which also halves the
M6 feed of the M5 straps over the memories.

The adjustment of 0.25 on M2 to M7 in the platform's router settings is
unchanged. The thread count of every stage now follows ``TOOL_THREADS``
(8 when it is not set).

Results
-------

Global route at the end of ``10_groute``, in tracks over the adjusted
capacity:

=====  ==========  ==========
layer  r07         r08
=====  ==========  ==========
M2     863         1
M3     1           0
M4     1,563       3
M5     1           0
M6     5,194       25
M7     0           0
total  7,622       29
=====  ==========  ==========

The tightest spot left fills 98% of what detailed routing can use, and no
part of the die is above 100% (r07: 117%, and 2.9% of the die above 100%).

==================================  ==============  ==============
figure                              r07             r08
==================================  ==============  ==============
setup slack at global route, SS     +27.25 ps       +39.46 ps
hold slack at global route, FF      +7.79 ps        +5.18 ps
setup slack after routed repair     +38.60 ps       +47.25 ps
hold slack after routed repair      +10.01 ps       +10.09 ps
router markers, wiring faults       0, 0            0, 0
global-route wire length            1,399,832 um    1,524,142 um
standard cells (no taps, fill)      103,681         104,219
hold buffers (named hold*)          7,355           6,792
SLVT share of standard cells        4.4%            4.9%
M6 and M7 strap share               14.4%, 9.1%     14.4%, 9.1%
static IR drop, worst rail          1.64%           1.74%
==================================  ==============  ==============

The slacks are the flow's own reports (``10_groute_timing.rpt`` and
``12_finish_timing.rpt``), not sign-off. ``build/flowC0`` was taken to GDS
for this table and gives r07's cell count. On ``build/flowC`` these pass:
the route gate (``make route-gate``), the floorplan check (``make
flow-check``, 10 of 10, and 13 of 13 fault cases) and the own checks (``make
checks`` with ``CHECKS_LAYOUT=build/flowC``, scan shift in both clock
relations, reset, layout and clocks). The partial sign-off ``--only
routing,grid,ir`` passed routing (6 of 6) and grid (7 of 7)
(``build/C-sign1``). The IR drop of r07 is its sign-off figure. That of r08
comes from ``--only ir`` (``build/C-sign2``), run from an export of 16463a4
so that the workload bench matches the netlist's RTL. It gives 1.74% on VDD
and 1.57% on VSS against the limit of 3%.

Hold buffers by the kind of link they sit on, counted from the final DEF:

==================================  ==========  ==========
link                                r07         r08
==================================  ==========  ==========
scan link, register to scan input   2,484       2,784
logic into a register or gate       3,379       2,684
register output into logic          866         561
memory inputs                       456         644
ports                               170         119
==================================  ==========  ==========

Nearly every buffered scan link joins flops on different clock leaves
(2,076 of 2,086 in r08). The reorder groups a stretch's flops by leaf in the
order in which the chain first meets the leaves, so a link from a leaf with
an early clock to one with a late clock still needs its buffer. Ordering the
groups from the latest leaf to the earliest should let many of these links
meet hold without one. That change was not tried here.

Pictures
--------

Registers are coloured by unit (bank columns green, yellow and cyan from
the west, merge magenta, ingress red) and every overflowing gcell edge is a
white cross. ``flow/congestion_picture.tcl`` draws them from a DEF and the
router's congestion report, in OpenROAD with ``-gui`` and
``QT_QPA_PLATFORM=offscreen`` (``PICTURE_DEF``, ``CONGESTION_RPT``,
``PICTURE_PNG``).

.. image:: r08_congestion_before.png

Before (``build/flowC0``, as r07).

.. image:: r08_congestion_after.png

After (``build/flowC``).

Open points
-----------

- Global route still ends 29 tracks over the adjusted capacity, one track
  on each of 29 gcell edges, 25 of them on M6. They lie at the edges of the
  memories, most of them at pin edges. The goal of none is not met.
- The banks still reach across their memories. About 870 registers of each
  bank sit in the west column or the west strip, near the broadcast, and
  banks 2 and 5 keep
  1,080 and 1,343 registers east of way 1. The fix spreads the crossings and
  does not remove them.
- Wire length at global route rose by 9%.
- On a netlist of the RTL as it now stands (83,043 cells, 30,534 registers),
  the same flow ended global route with 863 tracks and +0.95 ps of setup
  slack, against 4,380 tracks for the flow of 16463a4. The second run's
  reports are kept in ``build/C-newrtl`` and the first run's folder was not.
  The changes were not tuned on that netlist.
- The first ``ir`` try (``build/C-sign1``) stopped because the workload
  bench of the working tree, which follows the changed RTL, fails on this
  netlist. The figure above comes from the second try.
- The whole sign-off was not run on ``build/flowC``, nor ``make eq-final``.

On the final netlist
--------------------

The RTL of b2ee28d is frozen, and its netlist (83,071 cells) was laid out
again without a new synthesis, from a copy in ``build/C2-synth/frc.v``. With
the flow of 09fea4d it ended global route with 111 tracks over the adjusted
capacity (``build/flowL1``). The one change kept is a keep-out of 4 um
instead of 2 um across the width of every memory (``macro_halo``). The
layout went from the netlist to GDS in 4 min 32 s on 4 threads (``make gds
FLOW_OUT=build/flowC2e FLOW_NETLIST=build/C2-synth/frc.v TOOL_THREADS=4``).

Cause
~~~~~

Of the 111 tracks, 104 were on M6, 5 on M4 and 2 on M2. By place they
split as follows:

- 78 in the four gcell columns just inside a memory's pin edge, one track
  over a capacity of 6 or 7 on each gcell edge, most of them at the two
  outer pin edges of the south pair in the middle of the die (bank 4 way 1
  at x = 174.7 um and bank 5 way 0 at x = 208.1 um) and the rest at the pin
  edges of bank 0 way 1, bank 1 way 0 and bank 4 way 0
- 10 at the west edge of bank 3 way 0, which faces the west strip
- 19 in the die margin under the south pair and 3 in the north margin
- 1 over bank 5 way 0

Over a memory only M6 runs east-west. The 269 M4 pins of a memory are
reached through the gcells in front of its pin edge, and with 2 um of
keep-out those gcells also carried the pins and wires of the cells placed up
to the keep-out. Wires that found no M2 or M4 track there went up to M6 over
the memory's edge. A keep-out of 3 um and then 4 um brought the count down
to 34 and 24 tracks, which supports that reading. The router's report names
no layer per gcell, so it was not checked track by track.

The tracks in the south margin (y = 0 to 2.3 um) were wires between cells
in the bottom rows on either side of the pair, mostly read data of bank 4
and registers of merge input 3 (for example ``rd_out`` of bank 4 way 0 to
``c_read`` registers at x = 210 to 240 um). With the wider keep-out, one
gcell of the margin is left over.

Two other tries did not help and were dropped. A density cap of 20% on the
2.16 um of rows along the south and north core edges during global
placement gave 205 tracks (``build/flowC2a``), and 100 rounds of global
route instead of 50 gave the same 111 tracks (``build/flowC2b``).

Results
~~~~~~~

Global route at the end of ``10_groute``, in tracks over the adjusted
capacity (0.25 on M2 to M7, unchanged):

=====  ===========  ==========  ==========
layer  2 um         3 um        4 um
=====  ===========  ==========  ==========
M2     2            1           2
M4     5            3           2
M6     104          30          20
total  111          34          24
=====  ===========  ==========  ==========

The 2 um column is ``build/flowL1``, 3 um is ``build/flowC2d`` and 4 um is
``build/flowC2e``.

==================================  ==============  ==============
figure                              flowL1          flowC2e
==================================  ==============  ==============
setup slack at global route, SS     +22.40 ps       +30.27 ps
hold slack at global route, FF      +6.82 ps        +5.55 ps
setup slack after routed repair     +23.83 ps       +40.01 ps
hold slack after routed repair      +10.03 ps       +10.19 ps
router markers, wiring faults       0, 0            0, 0
global-route wire length            1,575,309 um    1,525,970 um
tightest area at global route       104%            99%
standard cells (no taps, fill)      104,218         103,767
hold buffers (named hold*)          9,378           9,142
M6 and M7 strap share               not checked     14.4%, 9.1%
static IR drop, VDD and VSS          not run         2.05%, 1.59%
==================================  ==============  ==============

The slacks are the flow's own reports, not sign-off. The power grid report
(``04_power.rpt``) is the same in both runs. On ``build/flowC2e`` these
passed: the route gate (``make route-gate``), ``make flow-check`` (10 of 10,
and 13 of 13 fault cases) and ``make checks`` with
``CHECKS_LAYOUT=build/flowC2e`` (scan 4 of 4, with shift in both clock
relations, reset 1 of 1, layout 5 of 5, clocks 8 of 8). Their fault cases
(``make checks-faults``) all failed as they must (scan 4, reset 3, layout 6,
clocks 6). The IR drop comes from the sign-off tool's ``ir`` part alone
(``--only ir``, ``build/C2-sign``), run from an export of HEAD with the new
keep-out so that the workload bench matches the netlist's RTL, against the
limit of 3%.

Scan order by clock arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reorder groups a stretch's flops by clock leaf in the order in which the
chain first meets the leaves. We tried ordering the groups from the latest
leaf to the earliest, with the arrival at the leaf's register pins taken
from the timer after the tree is built. On ``build/flowC2g`` the chains
kept their lengths and passed the scan check (``make check-scan``, 4 of 4),
but the links jump between leaves across the die:

=============================  ==========  ==========  ==========  ==========
figure                         flowL1      flowC2c     flowC2e     flowC2g
=============================  ==========  ==========  ==========  ==========
keep-out                       2 um        2 um        4 um        4 um
group order                    first met   latest      first met   latest
hold ends at CTS hold repair   1,538       842         1,259       745
buffers of CTS hold repair     5,233       3,123       4,722       3,065
hold buffers at global route   8,106       6,041       7,610       5,927
global-route overflow          111         953         24          88
wire length at global route    1,575 mm    1,687 mm    1,526 mm    1,614 mm
setup slack at global route    +22.40 ps   +9.25 ps    +30.27 ps   +9.64 ps
hold buffers, final            9,378       7,154       9,142       7,329
standard cells, final          104,218     101,896     103,767     101,780
setup slack, routed repair     +23.83 ps   +12.64 ps   +40.01 ps   +18.69 ps
=============================  ==========  ==========  ==========  ==========

The order saves a third of the hold buffers put in at CTS and a fifth of
those in the final layout, but costs 6% to 7% of wire length, more overflow
and much of the setup slack, so it is not in the flow. Sorting only within runs of four neighbouring groups kept the wire length
(+1%) and saved just 106 buffers at CTS (``build/flowC2f``, against
``build/flowC2d`` with the same 3 um keep-out).

Open points
~~~~~~~~~~~

- Global route still ends 24 tracks over the adjusted capacity, so the goal
  of none is not met. Twenty of them lie at the pin edges of the north pair
  in the middle of the die (bank 1 way 1 and bank 2 way 0, y = 109 to
  136 um, by the channel), three over bank 4 way 1 and one in the south
  margin.
- The banks still reach across their memories, which is what fills the
  south margin and M6 over the pairs.
- IR drop was not measured on ``build/flowL1``, so the change in drop is
  not known. VDD at 2.05% is above r08's 1.74% on the older netlist.
- The whole sign-off and ``make eq-final`` were not run on
  ``build/flowC2e``.
