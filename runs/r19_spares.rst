r19: release 1.3, first layout with spare cells
===============================================

Commit 34fffbf: the RTL with release 1.2's change folded in, and the flow with the spare-cell stage
between the scan swap and global placement. ``make gds`` took 3.5 minutes on 4 threads, and
``signoff run signoff/frc.toml`` 39 minutes. Every check passed but ``record``, which compared the
run with release 1.1's recorded figures and failed on wire length alone (1.373 m against 1.315 m,
with a band of 0.026 m). That record belongs to the old revision, and release 1.3's recorded run
renews it.

The first sign-off attempt at fa24517 could not read the routed netlist: each tie net carried its
tie cell's name, and a Verilog wire and instance may not share a name. ``structure``, ``crossings``
and ``equiv`` stopped on it (design review S10). The nets are now named ``spare_*_tied_*``. A
flow run before that had lost every island at global placement, whose script still opened the scan
swap's database (S12).

Islands
-------

``05_spare_cells.rpt`` places 41 islands, each 3.40 x 0.81 um with 20 spares and 4 ties::

    west       region    2.160    2.160   20.516  198.720  islands 1 x 5
    east       region  278.848    2.160  297.216  198.720  islands 1 x 5
    channel    region   20.516   87.160  278.848  113.720  islands 7 x 1
    bank3      region   45.236    2.160   87.240   87.160  islands 1 x 4
    ...        (every bank strip 42.0 x 85.0 um, 1 x 4)

``make check-spares`` on the routed layout::

    PASS islands: 41 islands in 9 regions, each exactly {INVx2 2 BUFx4 1 NAND2x1 2 NOR2x1 4 AND4x1 1
         AND5x1 1 OR4x1 1 AO21x1 4 OA21x2 1 AO22x1 1 XOR2x1 1 SDFHx1 1} with ties, 984 spare cells all FIXED
    PASS reach: 101285 cells each within 40.0 um of every kind in their own region, worst 33.0 um
         (AO22x1 from rebuffer12119 in bank3)
    PASS area: spares 96.84 um2 over 18423.11 um2 of standard cells without spares, taps and fill,
         0.526%, limit 3%
    PASS ties: 2173 spare inputs on 164 tie nets, which reach spare inputs only
    PASS outputs: 820 spare outputs drive nothing
    INFO near_counters_release_1_2: needed AND4 1 (have 5 from AND4x1), NOR2 12 (have 20 from NOR2x1),
         AO21 10 (have 20 from AO21x1), INV 2 (have 10 from INVx2), AND5 1 (have 5 from AND5x1),
         OR2 1 (have 5 from OR4x1); none short

.. image:: r19_spares.png
   :width: 600

The islands in green over the routed block with the wires hidden (``make spare-picture``).

Figures
-------

The run without islands is a flow run of the folded RTL at e2679c5 with release 1.1's flow, to
global route and GDS, which sign-off did not judge; its slacks are the router's.

==============================  ================  ================  ================
figure                          r18 (release 1.2) folded RTL,       r19 (islands)
                                                  no islands
==============================  ================  ================  ================
setup slack, func SS            +38.8 ps          (+26.8 router)    +33.8 ps
setup slack, shift SS           +809.5 ps                           +814.3 ps
hold slack, FF (both modes)     +5.66 ps          (+8.9 router)     +5.25 ps
power at the workload           69.10 mW                            69.30 mW
static IR drop                  1.22%                               1.21%
clock skew, sign-off            67.6 ps                             76.3 ps
port-register skew              29.6 ps                             16.2 ps
clock-pin slew at TT            26.8 ps                             25.0 ps
placed standard cells           99,808            100,332           102,269 (101,285 without spares)
cell area                       18,376 um2        18,374 um2        18,520 um2 (18,423 without)
hold buffers                    4,171             4,696             4,533
global-route overflow           30 tracks         442 tracks        1,227 tracks
wire length                     1.315 m           1.320 m           1.373 m
mutants, all and control        28 of 30, 18/20                     28 of 30, 18/20
coverage, lines and branches    100%, 99.6%                         100%, 99.6%
bench rate and latency          1,638 and 9                         1,638 and 9
router and DRC markers          0 and 0           0 and 0           0 and 0
==============================  ================  ================  ================

Overflow and wire length
------------------------

The overflow sits over bank 1's way 1 and bank 2's way 0 in the north row (x 175 to 200 um, y 125
to 200 um), and over bank 0's way 1 (x 75 to 100 um). Counted by region at placement, bank 1's
registers lie mostly in bank 2's strip:

===========  ==================================  ==================================
bank 1       r18 (release 1.1's placement)       r19
===========  ==================================  ==================================
own strip    2,297                               1,208
bank 2's     663                                 1,635 (and 537 in the channel there)
===========  ==================================  ==================================

Its wires to its own memories and to bank 2's neighbours then cross the memory pair on M6, the
only east-west layer over a memory (runs/ r12). The run of the folded RTL without islands shows the
same split (bank 1 has 1,457 registers in bank 2's strip and 962 in its own) and 442 tracks of
overflow, so the placement moved with the new netlist. With the islands the overflow came to 1,227
tracks and the wire length grew by 4%. The islands' own tie wiring is only 483 um, so the rest is
the placer's different result around them, which we did not trace further. Detailed routing closes
without a marker.

One attempt at the cause: an INCLUSIVE region for each bank over its strip and the half of the
channel in front of it, holding the bank's 4,490 registers. Global placement then put 81.6% of the
rest into the top-level area, and global route ended with 2,681,408 tracks of overflow and 5.08 m of
wire, as r12's fences did. It was not kept. The overflow stays a missed goal of release 1.1.

Not run here: the own checks, the views and the random-start runs, which the recorded and release
runs of release 1.3 hold.
