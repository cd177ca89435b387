r25: why the placer moves a whole bank into the next strip
==========================================================

Releases 1.3 and 1.4 sign off, but their placement does not follow the floorplan: banks 0, 3 and 4
have more registers in the next strip east than in their own, and global route ends 2,139 tracks
over the adjusted capacity. Release 1.1 had 30 on the same floorplan. We counted the registers and
cells of each bank by region on release 1.1's layout (a build of 8170a26) and release 1.3's (r22,
789057e), looked at the start and the end of global placement on the folded RTL of release 1.5
(9fdbc42, the flow of release 1.3), and made four short probes there. The counts come from
``checks/bank_split.py``, the crossings of the memory pairs from ``runs/bank_nets.py``, and the
pictures from ``flow/congestion_picture.tcl``.

Registers by region
-------------------

A bank's own area is its strip between its two memories and the half of the channel in front of
it. ``outside`` is every register not in the own area (4,450 registers a bank).

=====  =====================================================  =====================================================
bank   release 1.1 (own, next strip east, west, east, share)  release 1.3, r22 (own, next strip east, west, east, share)
=====  =====================================================  =====================================================
0      2,757   857 (bank 1)    384      0   38.0%               1,861  1,989 (bank 1)      0      0   58.2%
1      2,298   766 (bank 2)    419    486   48.4%               1,574  1,264 (bank 2)      0    337   64.6%
2      2,098   --              376  1,046   52.9%               1,888  --                  0  1,230   57.6%
3      2,707  1,269 (bank 4)   385      0   39.2%               1,887  2,078 (bank 4)    262      0   57.6%
4      1,755  1,102 (bank 5)   383    687   60.6%               1,418  1,689 (bank 5)    796      0   68.1%
5      1,776  --               375  1,340   60.1%               1,559  --                703  1,521   65.0%
=====  =====================================================  =====================================================

In release 1.1 every bank keeps the most registers in its own area, but each is stretched between
the feeds in the west strip (its queues and horizon) and the merge over bank 2's and 5's strips
(its results and read registers). In release 1.3 three banks hold more registers in the next strip
east than in their own. The cells follow the registers: by ``--cells``, bank 0 has 3,732 cells in
its own area and 3,995 in bank 1's, bank 4 3,272 and 2,289 in bank 5's.

Start and end of global placement
---------------------------------

Centroids of the registers in x (um) on the folded RTL. The strip centres are 66.2, 149.7 and
233.1 um.

==============  ==================================  ==========================  ======================
group           quadratic start (no spreading)      end of global placement     release 1.1, end
==============  ==================================  ==========================  ======================
banks 0 and 3   97.4, 97.9                          100.2, 68.8                 85.9, 84.8
banks 1 and 4   138.3, 138.2                        183.1, 144.0                159.6, 174.2
banks 2 and 5   169.9, 169.3                        212.8, 202.4                201.4, 206.3
merge           148.5                               230.3                       233.1
ingress units   107.3, 106.8                        35.5, 40.1                  42.5, 44.3
==============  ==================================  ==========================  ======================

The quadratic start puts all six banks, the merge and the ingress units within 72 um of the middle
of the core, and in the channel's rows. The memories pull each bank only through its own memory
pins, while the broadcast and the results pull every bank to the middle. Spreading then moves the
cells outward by density, keeping the order west to east but not the strip: the merge ends over
bank 2's and 5's strips, which pushes those banks into the east strip and the middle banks into
their strips. Which bank lands a strip east depends on how the heap opens.

Probes at global placement on the folded RTL, each changed in one setting, with the bank that
misses most and the check's verdict (bound 60.6% outside):

===============================  ========================================================  =========
probe                            worst bank: registers in own area, in the next strip      check
===============================  ========================================================  =========
release 1.3's flow               bank 1: 1,252, and 1,592 in bank 2's                      fails
placer seed 2                    bank 3: 917, and 2,789 in bank 4's                         fails
no timing-driven placement       bank 1: 2,138, and 1,308 in bank 2's                       passes
density 0.60                     bank 4: 1,666, and 1,333 in bank 5's (62.6% outside)       fails
no register spreading            the same placement as release 1.3's flow                   fails
start places in own strips       every bank 69 to 87% in its own area                       passes
===============================  ========================================================  =========

The seed moves the split to other banks, and the density does not remove it, so no single net
pulls a bank across its memories. Without timing weights the banks still spread over two strips,
less far. The split follows from the start: with each bank's
cells started over its own strip, the same placer keeps them there.

Nets across the memory pairs
----------------------------

Nets with pins on both sides of a back-to-back memory pair, within the row, cross it on M6, the only
east-west layer over a memory. By what the net joins (named cells only; ``logic only`` nets join
unnamed cells):

=================  ===========  ====================  ==========  ===========  ============
pair (x, row)      layout       bank registers        memory      logic only   all nets
                                (one bank)            pins
=================  ===========  ====================  ==========  ===========  ============
91 to 125, north   release 1.1  178                   36          272          577
                   r22          160                   118         267          601
175 to 208, north  release 1.1  125                   24          308          662
                   r22          163                   42          360          717
91 to 125, south   release 1.1  179                   20          307          580
                   r22          199                   102         367          694
175 to 208, south  release 1.1  83                    135         213          632
                   r22          154                   54          319          753
=================  ===========  ====================  ==========  ===========  ============

In r22 a bank that sits in the next strip reaches back across the pair to its own memory: 102 to
118 nets with a memory pin cross the west pairs, against 20 to 36 in release 1.1. The rest are
the bank's own register nets and the logic between them, which cross wherever a bank is split.

.. image:: r25_congestion_release11.png
   :width: 560

Release 1.1 at global route (30 tracks over capacity, white crosses). Registers coloured by column:
banks 0 and 3 green, 1 and 4 yellow, 2 and 5 cyan, the merge magenta and the ingress units red.

.. image:: r25_congestion_r22.png
   :width: 560

Release 1.3 (r22, 2,139 tracks). Green fills the first two strips and yellow spreads over the
second and third, and the overflow sits over the memory pairs between them.

What follows
------------

The fix is at the start: global placement starts with each bank's cells over its own strip, the
merge's over the east strip and the ingress units' and register block's over the west strip, and
r26 gives the attempts. Not run here: routing or sign-off of the probes; the probes are single
draws of the placer.
