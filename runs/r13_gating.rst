Clock gating and the flow that follows it
=========================================

Release 1.0 spent power and cells that the block does not need. Sign-off's
power report of r10 (r10_power.rst) put 18.0 mW of the flip-flops' 21.3 mW
into 10,516 flip-flops clocked on every edge, and all 35.6 mW of the
memories' internal power into clock energy, which the memory model draws on
every edge whether the way is enabled or not. Hold repair had added 9,142
buffers (r11_hold.rst). This record covers the RTL change of e7f55d4 and the
flow runs that brought the layout back into shape around it. Each run went
from the netlist to GDS in a scratch folder on 4 threads; the figures are
the flow's own (``12_finish_timing.rpt``, ``runs/hold_classes.py``,
``runs/cell_count.py``, overflow from ``10_groute.log``) unless marked
sign-off.

RTL
---

Each gate goes through ``frc_clock_gate`` with ``scan_en`` on its test pin.

=============================================  =================================  ===========================
registers                                      enable                             power table line
=============================================  =================================  ===========================
M row                                          an op issues                       flip-flops, ungated
M record fields and probe interval             a record issues                    flip-flops, ungated
M age interval                                 an age op issues                   flip-flops, ungated
C row, read data and flags                     an op that reads is in M           ``c_read``, ungated
C record fields                                a record or skip is in M           ``c_key`` and kin, ungated
W row, origin and old contents                 an op that reads is in C           ``w_old``, ungated
W record fields                                a record or skip is in C           ``w_key`` and kin, ungated
P copy                                         W writes                           ``p_data``, ungated
window copy                                    the window register differs        flip-flops, ungated
range limit                                    E or the window moved last cycle   ``range_limit``
E step                                         sweep count at 255 or done         ``effective_step``
merge output                                   a beat loads behind the pop        ``out_data``
each memory way's clock                        the way's chip enable              memories, internal
=============================================  =================================  ===========================

The horizon candidates and H follow the feeds' watermarks, which move on
most cycles at the workload, so they stay as they were. The bench passed 16
of 16 with the rate at 1,638 and the latency at 9, the netlist was proved
equal to the RTL, 8 random starts passed, and ``make formal`` passed both
of its proofs.

Flow runs
---------

The first run of the release flow on the gated netlist (G1) came out worse
than r10 in every count. Its hold table showed why:

=======================================  ========  ========
hold buffers by class                    r10       G1
=======================================  ========  ========
scan link, across leaves                 2,987     3,520
functional: register to logic            994       3,039
functional: logic to memory input        703       1,160
functional: register to register data    377       869
functional: logic to register data       3,537     3,309
port                                     429       475
all                                      9,142     12,505
=======================================  ========  ========

With 29,379 of the 30,546 flip-flops behind gates, only 1,075 sat on
ungated leaves, and a memory hung on the nearest of those leaves was 41 to
66 um from its driver. The memories' clocks arrived at 351 to 373 ps at SS
against a register mean of 310 ps, so every write path into them needed
hold buffers. The gated and ungated registers themselves were balanced (mean
309.4 against 313.0 ps at SS, 180.4 against 182.7 ps at FF).

================================  =========  =========  =========  ========  ========  ==========
run                               hold bufs  std cells  area um2   setup ps  hold ps   overflow
================================  =========  =========  =========  ========  ========  ==========
r10, release 1.0                  9,142      103,767    18,657     +40.0     +10.2     24
G1, release flow                  12,505     108,453    19,049     +29.9     +10.2     not read
G4, memory gates on the tree,     6,255      101,294    18,486     +15.7     +7.8      35
scan and hold changes of r11
G5, routed repair to +25 ps       6,255      101,294    18,486     +30.6     +7.8      27
G6, area recovery after           5,572      100,892    18,453     +30.2     +9.1      not read
placement repair
G7, HB cells for the hold         4,367      99,682     18,336     +29.0     +9.1      30
repairs at the tree and global
route (r14 layout)
P2, port nets kept, no padding    4,171      99,781     18,373     +29.1     +7.1      30
at the tree, routed hold margin
5 ps (release layout)
================================  =========  =========  =========  ========  ========  ==========

- G4: each memory's clock gate is taken off the tree before it is built,
  made an ICGx4, placed beside the memory's clock pin and fed from the
  ungated tree net whose arrival plus the gate's delay comes nearest the
  register mean. The delay is measured at a first choice (61 to 70 ps at SS)
  and the net chosen again. The memories then arrived at 310 to 346 ps
  against a mean of 324.5 ps. The scan order, global-route and routed-margin
  changes of r11 came in with this run. Sign-off's power check on this
  layout read 68.8 mW against r10's 104.9 mW.
- G5: the worst setup ends (``order_source`` to ``m_wrap``, input ports to
  ``port_high_before``, the candidates to H) sat at +14 to +20 ps after
  routing, so the routed repair aims at +25 ps.
- G6 and G7 cut hold buffers and area. The HB cells are freed for the hold
  repairs alone: left free in the routed repair as well (W4) they gave 4,857
  hold buffers, over the budget, for 18,305 um2.
- The recorded run of G7 (r14) failed sign-off's ``port_buffers`` check:
  placement repair had taken the input buffers of ``consolidated_tdata[175]``
  and ``[176]`` into a rebuilt cone. P2 keeps the nets between the signal
  ports and their buffers out of the repairs. That moved the placement and
  raised hold buffers to 4,738, so the tree's hold repair now pads no end
  that meets its margin and the routed repair aims at +5 ps. Sign-off's slack
  check on P2 read +39.1 ps setup and +5.66 ps hold.

Attempts on cell area and cell count
------------------------------------

Cell area stays above 18,100 um2 and the placed cells above 98,500. Besides
the hold changes above, three changes aimed at the repairs' own cells:

- V5: global placement with timing weights but without its own buffering
  (``-keep_resize_below_overflow 0``), since it had kept 8,306 buffers
  (632 um2, 3.8%) of which placement repair took out 1,947. Timing repair
  fell from 8,377 to 5,340 cells and the layout to 97,952 cells, but logic
  grew by 57 um2 and hold buffers by 743, for 18,348 um2, and global route
  overflowed by 290 tracks.
- V6: the placer's last buffering pass alone (0.2): 18,396 um2, 53 tracks.
- R7: area recovery again after global-route repair, keeping 25 ps of
  setup: 18,353 um2.

None was kept. The flip-flops are 11,162 um2 of the 18,373 (61%) and the
logic 5,415 um2, both set by synthesis, and neither changed by these runs.

Not run on these runs: the whole sign-off (only r14 and r15 on), the own
checks and the views.
