Hoarfrost-FRC integration notes
===============================

``frc`` is one flat hard block, placed four times on the ASIC. It is built with
``BANKS`` = 6, so it holds 12 instances of ``fakeram_256x128``. These notes
give what the chip team needs to place, supply, clock and time it. The
behaviour at the ports is in the Hoarfrost-FRC interface note and the
structure in the Hoarfrost-FRC plan.

Release 1.6 is a new base-layer revision that mends three defects of release
1.5 at the ports (Hoarfrost-FRC interface note, Event time, Acceptance, Aging
and Resets):

- A feed without a valid watermark takes its first time against a new floor,
  so one bad first time far ahead no longer leaves both feeds out of sequence
  until a core reset. After a first time the feed's ``tready`` stays low until
  its earlier records have left the bank queues.
- Event times within 2^20 of the top of their 57-bit range compare as plain
  numbers, so the feeds are no longer held for good there.
- The core logic takes the core reset two ``core_clk`` cycles later than in
  release 1.5, and no stream or AXI4-Lite handshake takes place at an edge at
  which it is in reset. A register write that completes as the core reset
  starts is held and applied after it, where release 1.5 answered it OKAY and
  lost it. STATUS.ready comes two cycles later, at most 262 cycles after
  ``core_rst_n`` rises.

The register map is release 1.4's, and INFO still reads 0x46520206, so
software cannot tell releases 1.4 to 1.6 apart by INFO. The memory's setup and
hold checks now carry its 10% margin in both modes' SDC, as its delays did
(see Views). The block is laid out anew with release 1.5's flow, so the pins,
outline, memory places, power grid and clock structure are release 1.5's,
with each bank's logic in its own strip. No spare cell is used, and the scan
chains are stitched anew on the new placement (see Scan).

Release 1.6's figures come from its recorded sign-off run (r30) on the build
of commit 5713f8b, and from the own checks and views of the same layout.
Figures of release 1.5 come from r27 and are given for comparison.

=================================  ====================  ====================
figure                             release 1.6 (r30)     release 1.5 (r27)
=================================  ====================  ====================
setup slack, func at SS            +30.2 ps              +44.3 ps
setup slack, shift at SS           +821.3 ps             +806.4 ps
hold slack at FF, both modes       +7.03 ps              +7.60 ps
power at the workload, TT          68.9 mW               68.9 mW
static IR drop                     1.35%                 1.29%
clock skew, sign-off               43.4 ps               48.0 ps
port-register skew                 17.7 ps               20.0 ps
clock-pin slew at TT               25.3 ps               25.6 ps
standard cells, spares included    100,943               99,780
cell area, spares included         18,394 um2            18,348 um2
wire length, routed                1.276 m               1.304 m
router and DRC markers             0 and 0              0 and 0
=================================  ====================  ====================

Sign-off of release 1.6 (r30) also passed LVS and found no net above M7. The
kit has no LVS deck, so that LVS traces the GDS's metal and vias to the cells'
pins and extracts no device.

Outline and metal
-----------------

- Die 299.376 x 200.88 um (60,139 um2), core 295.056 x 196.56 um at an offset of
  2.16 um on every side. The outline is frozen.
- The block uses M1 to M7 and draws nothing on M8, M9, their vias or Pad. The
  chip's stack ends at M7, so no metal is left to the chip above the block.
- The LEF abstract obstructs each of M1 to M7 with one rectangle over the
  whole die, which covers the pin shapes too, so the chip's router cannot use
  any track over the block. Chip routing goes around it, and each pin is
  reached at the die edge on its own layer. No chip router has been run on the
  abstract yet.
- Pins sit on the die edge. Leave a keep-out of 2 um around the die for the
  chip's wires and fill, and reach each pin on its own layer from outside.
- Macros, taps and fill are inside the block, which is complete for DRC at
  the block's edge. The SRAM macro is a black box in every view (see Views).

Pins
----

Every signal port is registered next to its pin, apart from the two clocks,
the two resets and ``scan_en``. The pin placer sets the order inside each span
to shorten the wiring, so bits do not follow their index. The exact positions
are in the LEF abstract.

==================================================  ======  ===================  ==========
ports                                               edge    span (um)            layers
==================================================  ======  ===================  ==========
``direct_*``                                        west    y 101 to 196         M4, M6
``consolidated_*``                                  west    y 5 to 100           M4, M6
``result_*``                                        east    y 5 to 110           M4, M6
``csr_*``                                           south   x 5 to 23            M5
``core_clk``, ``cfg_clk``, the resets, ``scan_en``  south   x 126 to 174         M5
``scan_in[15:0]``, ``scan_out[15:0]``               south   x 42 to 227          M5
==================================================  ======  ===================  ==========

Releases 1.5 and 1.6 keep release 1.4's pins, which are release 1.3's. Release 1.3's
abstract has release 1.2's pins exactly, and release 1.2's had release 1.1's.
The layout's pin stage places every signal pin from a table made from release
1.2's abstract (``flow/pins_release12.txt``), because the pin placer orders the
pins anew for a new netlist. ``make lef-pins`` (``checks/lef_pins.py``)
compares the 911 pins of the abstract (909 signal pins, VDD and VSS) by name,
direction, use and shape with that table. None differs on release 1.6's
abstract, from the views of its release run (r32), as none did on release
1.5's from the views of the build of 1f08bc9, and the check caught its
three faults there (a moved shape, a renamed pin and a flipped direction). None
differed in the build of r22 or on release 1.4's abstract from r23's build. A
chip placed with release 1.1, 1.2, 1.3 or 1.4 needs no change at the pins.

Spare cells
-----------

The block holds 41 islands of spare cells for a metal-only fix, five in each
of the west and east strips, four in each bank's strip and seven in the
channel between the memory rows (plan, Spare cells). Each island holds 20 LVT
cells (two INVx2, a BUFx4, two NAND2x1, four NOR2x1, an AND4x1, an AND5x1, an
OR4x1, four AO21x1, an OA21x2, an AO22x1, an XOR2x1 and an SDFHx1) and four
TIELOx1 that hold every input low. Instances are named
``spare_<region>_<island>_<kind>_<n>``, such as ``spare_bank4_2_NOR2x1_3``,
and their tie nets ``spare_<region>_<island>_tied_<n>``. The outputs of an
unused spare are open, and the written netlists leave those pins out. They are
FIXED and powered from the rails like any cell. The spares take 96.8 um2 and
add 984 cells to the netlist, which holds 99,959 standard cells without them in
release 1.6 (r30's build). Releases 1.5 and 1.6 keep release 1.3's recipe,
grid and rule, and their islands are placed before global placement.

Release 1.6 uses no spare, as release 1.5 did not. The spare check of the
flow's own checks, on r30's build, found the
984 spare cells FIXED in their 41 islands, every one of the 2,173 spare inputs
on one of the 164 tie nets, and none of the 820 spare outputs driving
anything. The clock pins of the 41 spare flops are on tie nets, so they are on
no clock tree and in no scan chain.

A chip flow must keep every spare. They are dont_touch in the block's
database, and a chip-level tool that removes cells without loads must be told
to keep ``spare_*``. A later fix of release 1.6 in metal alone would be made
as release 1.4's was (plan, Release 1.4). It adds, removes, moves and resizes
no cell, fill included, and changes no net that has wires on M6, M7, V5 or V6,
so only M1 to M5 and the vias V1 to V4 change, and the pins and the abstract
stay as they are. Such a fix can put a spare flop on a clock and a scan chain,
as release 1.4 did for FREEZE, and a chip tool that skips ``spare_*`` for scan
or clocks must then not skip the spares that the fix uses.

Clocks
------

- ``core_clk`` has a period of 909 ps (1.1 GHz).
- ``cfg_clk`` must be ``core_clk`` divided by 2, rising with every second
  rising edge of ``core_clk``, and delivered to its own pin. The block times
  every path between the two clocks as a synchronous path of a generated
  clock, with no source latency, so it assumes that the two pins see their
  common edges at the same time.
- Inside the block both trees are balanced to a mean register arrival of
  326.3 ps from the pin (``core_clk``) and 334.9 ps (``cfg_clk``) at SS in
  the layout's own check of release 1.6 on r30's build, which estimates the
  wires from the placement. A skew between the pins therefore appears one for
  one at the crossing registers. Release 1.6 builds both trees anew on its
  placement, with release 1.3's structure. The own check read a ``core_clk``
  skew of 31.6 ps and an insertion delay of at most 343.7 ps, against means
  of 297.1 and 308.7 ps and a skew of 42.4 ps in release 1.5 (r27's build).
  Sign-off of release 1.6 (r30), which uses another timer, reads mean
  arrivals of 338.5 ps at the ``core_clk`` port registers and 332.3 ps at the
  ``cfg_clk`` ones at SS. Note that the two timers disagree on which clock
  comes later. The chip must
  keep the arrival of ``cfg_clk`` within 10 ps of ``core_clk`` at the pins,
  either way, at every corner.
- In shift mode both pins carry the same scan clock, at most 200 MHz.

Resets
------

Both resets are asynchronous at the pins and pass a two-stage synchronizer in
their own clock, with the clocks running. In release 1.6 the core logic takes
the core reset two ``core_clk`` registers after its synchronizer, and a
register write that completes as the reset starts is held and applied after
it (interface note, Resets).

==============  =====================  ==============================================================
reset           minimum low time       effect of this reset alone
==============  =====================  ==============================================================
``core_rst_n``  4 ``core_clk`` cycles  clears every pending entry, queue, watermark, counter and register, drops results not yet transferred, then clears the table (STATUS.ready low, set at most 262 cycles after ``core_rst_n`` rises)
``cfg_rst_n``   4 ``cfg_clk`` cycles   returns the AXI4-Lite interface to idle and drops a waiting response; registers, counters and traffic are kept
==============  =====================  ==============================================================

At power-up both resets must be low together for their minimum times, with
both clocks running. The core reset may end first. Stream transfers start once
STATUS.ready is set after the table clear. Either reset may later be asserted
alone at any time.

Power
-----

- One supply pair, VDD and VSS, at 0.7 V nominal. The block's grid ends in
  M7 straps, which are its supply pins. The chip must land its feeds on them
  at the points that sign-off used: VDD at x = 20 + 40i um, VSS at
  x = 40 + 40i um, both at y = 20 + 40j um from the die's origin (35 points
  each, 70 in all).
- The block's share of the static IR-drop budget is 3% of the supply. It
  drops 1.35% with ideal sources at those points in release 1.6 (r30),
  against 1.29% in release 1.5 (r27), so the chip's grid down to the feed
  points may use the rest.
- Power at the sustained workload is 68.9 mW at TT in release 1.6 (r30),
  about 98 mA from 0.7 V, as in release 1.5. It
  includes 2 mW for each SRAM at full rate (24 mW for the 12), which is an
  assumption in place of a memory power model, and the memories' clock energy
  on the edges that their clock gates pass. It leaves out glitch power.

Scan
----

- Full scan in 16 chains of 1,913 or 1,914 flip-flops, from
  ``scan_in[i]`` to ``scan_out[i]``. The chains shift with ``scan_en`` high on
  both clocks, which must then carry the same clock at 200 MHz at most.
- Release 1.6 stitches the chains anew by location on its new placement,
  30,620 flops in all, 73 more than release 1.5 for the first-time floor,
  the first-time hold and the core reset's delay registers. The order of
  flops in the chains differs from release 1.5's, so test patterns made for
  earlier releases do not fit release 1.6. They must be generated again from
  release 1.6's chain file (``09_scan_chains.txt`` of the layout flow).
- A chain that crosses between the two clock trees does so through a lockup
  latch (2 in all, against 1 in releases 1.3 and 1.4). The 41 spare flops are
  in no chain. The scan flops have only an inverted output, so each chain
  inverts at every stage. The shift simulation of the flow's own checks
  predicts every ``scan_out`` bit from the traced chains. It passed on
  release 1.6's layout in the build of r30 with that chain file, as it did on
  release 1.5's in the build of r27.
- ``scan_en`` is low in functional operation. It also enables every clock gate,
  so the block must not run functionally with ``scan_en`` high.

Registers
---------

Release 1.4 added FREEZE as CONTROL bit 2, with a reset value of 0, and
releases 1.5 and 1.6 keep it. While it is 1 the ten counters count nothing, so
software can read a set of counters that describes one moment. Events in that time are not counted. A COUNTER_CLEAR
write and a core reset still clear the counters, the core reset clears
FREEZE, and a cfg reset alone leaves it as it is. CONTROL's three bits share
byte 0, so software sets FREEZE by a read-modify-write that keeps the enables.
A write of 0x00000004 alone would also disable both feeds. The rules and the
timing of a FREEZE write against the counted events are in the interface note
(Registers and Register access). No other register changed apart from INFO,
and releases 1.5 and 1.6 change none.

Release identification
----------------------

Software tells the register maps apart by the REVISION field of INFO (bits
11:8), which reads 2 in releases 1.4 to 1.6, 1 in releases 1.2 and 1.3 and 0
in release 1.1. INFO therefore reads 0x46520206 in releases 1.4 to 1.6,
0x46520106 in releases 1.2 and 1.3 and 0x46520006 in release 1.1 (interface
note, Registers). Software should use FREEZE only where REVISION reads 2,
because bit 2 of CONTROL reads 0 and ignores writes in earlier releases.
Releases 1.2 and 1.3 share one register map, and so do releases 1.4 to 1.6,
so software cannot tell those releases apart by INFO. Releases 1.4 and 1.5
differ from release 1.6 at the ports only in the first-time floor, in event
times at the top of their range and in a write at the start of a core reset,
none of which software needs to tell apart.

Timing budgets
--------------

The block meets these budgets against the mean clock arrival at its port
registers, with 27 ps of setup and 8 ps of hold uncertainty, 5% OCV and 10%
on the SRAM's delays and on its setup and hold checks. Each input is driven by ``BUFx4_ASAP7_75t_L`` and each
output loaded with 5 fF.

====================================  ============  ============  ==============
interface                             clock         input delay   output delay
====================================  ============  ============  ==============
stream ports and ``result_tready``    ``core_clk``  360 ps max    410 ps max
``csr_*``                             ``cfg_clk``   900 ps max    900 ps max
``scan_in``, ``scan_out``             ``core_clk``  360 ps max    410 ps max
====================================  ============  ============  ==============

Minimum input and output delays are 0 ps, so the chip must give hold at the
ports no less than that. The resets are held to one ``core_clk`` period from
the pin to the first synchronizer stage, and have no hold requirement. In
shift mode every scan port has 1 ns each way at 200 MHz.

Seven-layer set-up
------------------

The chip's stack is ASAP7 without M8 and M9, and the block was built on a
set-up made from the installed kit by ``platform/make_platform.py``. The chip
team runs the same script to get the same files:

.. code-block:: sh

   python3 platform/make_platform.py build/platform
   python3 platform/check_platform.py $FLOW_HOME/platforms/asap7 build/platform
   python3 -m pytest tests/test_platform.py tests/test_gds_layers.py
   python3 checks/gds_layers.py build/flow/final.gds

It writes the technology LEF, the KLayout technology and layer properties,
the extraction rules and the router's track, RC and layer settings without
M8, M9, V7 to V9 and Pad. The check and the tests show that each file differs
from the kit only by those removals, and the last line fails on any shape of
the block's GDS on a removed layer. All of them passed in release 1.1's release
run (r16). The layer check passed on release 1.3's GDS in the build of r22,
on release 1.4's (``build/eco/layout/final.gds`` of r23's build) and on
release 1.5's (``build/flow/final.gds`` in the build of 1f08bc9, the file that
r27 signed off and that release 1.5's ``frc.gds`` copies).

Views
-----

``make views`` builds the hand-off views from the routed layout, running the layout flow first
where it is out of date. Nothing it writes is committed. ``make views-check`` reads every view back
as the chip team would and compares it with the sign-off reports, and ``make views-faults`` shows
that check failing on edited copies.

Release 1.6's views come from the main flow's layout of its release run (r32, a clean checkout of
commit 6c16107), read back against that run's sign-off. ``make views-check`` passed its three checks:
the netlist, SPEF and SDC give the four sign-off slacks exactly (+30.20 and +821.32 ps setup, +7.03
ps hold in both modes), every port group of the models lies within 30 ps of flat timing (the largest
difference 19.8 ps, scan hold at SS, and the scan inputs' hold at FF +19.9 ps on the model against
+23.0 ps flat), and ``make views-faults`` caught its five faults. The tables below are release 1.5's,
kept for comparison.

Release 1.5's views come from the main flow's layout (``build/flow/views``), as release 1.3's did,
where release 1.4's came from the ECO's layout (``build/eco/layout/views``). They were built on the
build of commit 1f08bc9, the layout that r27 signed off, and read back against r27's reports
(``build/signoff-full``). ``make views-check`` passed its three checks there (the abstract, the
models, and the netlist, SPEF and SDC), and ``make lef-pins`` passed with its three faults caught.
The figures in this section are release 1.5's, from those two targets. Where a figure is compared
with release 1.4's, it is from r23's views, read back against r23's reports.

==========================================  ================================================  ==========================================
file                                        contents                                          rests on
==========================================  ================================================  ==========================================
``frc.gds``                                 merged layout on M1 to M7                         the layout's ``final.gds``, copied
``frc.lef``                                 abstract: die 299.376 x 200.88 um, 909 signal     routed database, ``write_abstract_lef
                                            pins with layer and shape, VDD and VSS on M7,     -bloat_occupied_layers`` in the router
                                            M1 to M7 obstructed over the whole die
``frc.v``                                   routed netlist without taps, fill and decaps      routed database
``frc_physical.v``                          routed netlist with every physical cell and the   routed database
                                            supply connections
``frc.spef``                                parasitics of the routed layout                   OpenROAD's extraction of ``final.def``
                                                                                              with the kit's rules
``frc_func_SS.sdc``, ``frc_func_FF.sdc``,   each mode's constraints at each corner as the     the mode's SDC read with the built tree
``frc_shift_SS.sdc``, ``frc_shift_FF.sdc``  block reads them                                  in OpenROAD at that corner, then written
                                                                                              out
``frc_func_SS.lib``, ``frc_func_FF.lib``,   timing models, one cell ``frc`` each              routed database, SPEF and the mode's SDC
``frc_shift_SS.lib``                                                                          without driving cells, one corner a session
``lib/``                                    run-time copies of the kit's sequential           the kit's SS and FF libraries
                                            libraries
==========================================  ================================================  ==========================================

Notes on the views:

- SS is 0.63 V and 100 C, FF is 0.77 V and 0 C. The kit has one set of RC rules, so ``frc.spef``
  serves both corners. Extraction takes the cut resistances from the platform's RC script, as
  sign-off does, and in release 1.0 the file equalled sign-off r09's own extraction apart from its
  date line. That comparison was not repeated for releases 1.1 to 1.5.
- Each model is written in a session that has only its own corner loaded, from the mode's SDC with
  the ``set_driving_cell`` lines removed. The driver on the clock port would otherwise be counted
  into every arc of the model.
- The copies in ``lib/`` drop the ``when`` condition of the clock gates' clock arcs. OpenSTA passes
  no clock edge through a gate whose enable or test enable is held at 1, which would leave the
  registers behind it untimed in shift. Sign-off times them the same way. The check and any chip
  run that reads ``frc.v`` need these copies.
- Each written SDC names, for each port budget, the register nearest that corner's mean clock
  arrival as its reference pin, as sign-off picks it with one corner loaded. Use the SS file at SS
  and the FF file at FF. Release 1.2 handed off one SDC a mode, with the reference picked at SS. In
  the first layout of release 1.3 (r20) that register sat 4.6 ps off the mean at FF, and the worst
  hold slack, a port path there (``scan_in[15]`` into a scan flop's SI in func), read back +0.67 ps
  against sign-off's +5.24 ps. The SDC is written in OpenROAD because the router's timer, with the same SPEF, placed
  the registers up to 0.17 ps apart from OpenSTA and counted the SRAMs' clock pins into the mean,
  and so picked other registers.
- The SRAM macro is a black box in the GDS and has only a typical timing view. The SDC of each mode
  derates it by 10% either way: its delays by 0.90 early and 1.10 late (``-cell_delay``), and its
  setup and hold checks at ``addr_in``, ``wd_in``, ``we_in`` and ``ce_in`` by 1.10
  (``-cell_check``), which makes each 55 ps in place of the view's 50. Release 1.5 derated the delays
  alone. Every figure inside the block that rests on a path through an SRAM is an estimate. Every
  port is registered next to its pin, so no port figure of this section passes an SRAM. In release
  1.6 (r30) neither worst path passes an SRAM: the worst hold path is a port path
  (``csr_wdata[21]`` into ``u_csr.write_data[21]``, +7.03 ps at FF) and the worst setup path too
  (``consolidated_tdata[123]`` into ``u_consolidated.port_high_before[19]``, +30.2 ps). Release 1.5's
  worst hold path ended at an SRAM's address input (+7.60 ps in r27, without the check derate). The
  flow pads every memory input with less than 12 ps of hold slack on its own
  extraction, because sign-off read one such pin 7.4 ps lower (r21).

Timing on the model
~~~~~~~~~~~~~~~~~~~

The check builds a top that holds ``frc`` as its Liberty model and times it in OpenSTA with the
port budgets of the limits: the clocks of each mode, 27 ps setup and 8 ps hold uncertainty,
``BUFx4_ASAP7_75t_L`` on every data input and 5 fF on every output. The top's clocks are ideal.
With an ideal clock OpenSTA puts the block's registers at the clock edge, so the model's clock tree
delay comes off every check at an input, and the output arcs start at the register. The budgets
count from the reference register's arrival, so the top moves each budget by that arrival:

- an input's maximum delay grows by the reference's late arrival less the model's least tree delay,
  and its minimum delay by the early arrival less the greatest tree delay,
- an output's delays grow or shrink by the reference register's own window between its early and
  late arrival, which stands for the launching register's.

=============  ==================================  ==================================
clock, corner  release 1.5 (ps)                    release 1.4 (ps)
=============  ==================================  ==================================
core_clk, SS   input +67.1 and -56.4, output 53.7  input +56.6 and -54.0, output 48.8
core_clk, FF   input +43.3 and -34.5, output 31.9  input +36.2 and -39.6, output 29.1
cfg_clk, SS    input +42.5 and -22.4, output 41.9  input +38.7 and -24.0, output 47.0
cfg_clk, FF    input +24.1 and -12.4, output 24.0  input +21.9 and -14.1, output 26.6
=============  ==================================  ==================================

The moves come from the top's SDC that the check writes (``top_func_SS.sdc`` and
``top_func_FF.sdc`` under ``views/check``). Release 1.5's trees are built anew on its placement,
so every move differs from release 1.4's. The largest change is at the ``core_clk`` inputs, whose
setup move is 10.5 ps larger at SS and 7.1 ps larger at FF. The ``cfg_clk`` window at the outputs
is 5.1 ps narrower at SS.

The flat figures come from the routed netlist, SPEF and written SDC read into OpenSTA, the model
figures from the top. The tolerance is 30 ps, the distance from the mean arrival that the limits
allow a port register on ASAP7, because the model cannot tell where the register behind an output
sits in the tree. Each row is the worst port of the group.

========  ======================  =====  =========  ==========  ===============  ==============
corner    port group              check  flat (ps)  model (ps)  difference (ps)  tolerance (ps)
========  ======================  =====  =========  ==========  ===============  ==============
func SS   direct stream in        setup  +60.6      +51.8       -8.8             30
func SS   direct stream in        hold   +34.4      +45.1       +10.6            30
func SS   consolidated stream in  setup  +45.1      +36.7       -8.4             30
func SS   consolidated stream in  hold   +38.3      +48.4       +10.1            30
func SS   result stream out       setup  +184.0     +175.6      -8.3             30
func SS   result stream out       hold   +66.2      +70.6       +4.4             30
func SS   AXI4-Lite               setup  +638.6     +633.4      -5.1             30
func SS   AXI4-Lite               hold   +41.5      +48.0       +6.6             30
func SS   scan                    setup  +215.1     +202.2      -12.9            30
func SS   scan                    hold   +23.7      +16.0       -7.8             30
func FF   direct stream in        setup  +269.1     +264.9      -4.2             30
func FF   direct stream in        hold   +8.4       +13.3       +4.9             30
func FF   consolidated stream in  setup  +254.0     +249.9      -4.1             30
func FF   consolidated stream in  hold   +10.8      +15.7       +4.9             30
func FF   result stream out       setup  +341.3     +337.2      -4.1             30
func FF   result stream out       hold   +23.4      +28.4       +5.0             30
func FF   AXI4-Lite               setup  +755.8     +753.2      -2.6             30
func FF   AXI4-Lite               hold   +15.1      +18.2       +3.0             30
func FF   scan                    setup  +311.2     +304.2      -7.0             30
func FF   scan                    hold   +12.5      -0.5        -13.0            30
shift SS  direct stream in        setup  +3511.6    +3502.8     -8.8             30
shift SS  direct stream in        hold   +34.4      +45.1       +10.6            30
shift SS  consolidated stream in  setup  +3496.1    +3487.7     -8.4             30
shift SS  consolidated stream in  hold   +38.3      +48.4       +10.1            30
shift SS  result stream out       setup  +3635.0    +3626.6     -8.3             30
shift SS  result stream out       hold   +66.2      +70.6       +4.4             30
shift SS  AXI4-Lite               setup  +3720.6    +3715.4     -5.1             30
shift SS  AXI4-Lite               hold   +41.5      +48.0       +6.6             30
shift SS  scan                    setup  +3716.1    +3703.2     -12.9            30
shift SS  scan                    hold   +23.7      +16.0       -7.8             30
========  ======================  =====  =========  ==========  ===============  ==============

Every group is within the tolerance in release 1.5. The largest difference is 13.0 ps (scan hold
at FF in func), against 11.6 ps in releases 1.3 and 1.4. Each row takes the worst port of the flat
run and of the model separately, and these are not always the same port. Note that the model
gives ``scan_in[1]`` a hold slack of -0.5 ps at FF in func, where the flat netlist gives
+22.2 ps, so a chip run on the model with these budgets will report a hold violation there. The
model is 22.7 ps pessimistic on that port, inside the tolerance, so the check passes. The flat
figure is the block's own, and the cause of the difference has not been traced.

Single ports are compared too. A port that is timed in one run and not in the other fails the
check. In release 1.5, 74 single-port checks lie beyond 30 ps without failing it, against 148 in
release 1.4. All of them are the 37 ``csr_*`` outputs in setup at SS in func and shift, 34 to
35 ps low on the model, on its pessimistic side. In releases 1.1 to 1.4 the same outputs were
about 40 ps low in setup and 38 ps low in hold. The cause has not been traced.

Sign-off slacks read back
~~~~~~~~~~~~~~~~~~~~~~~~~

``frc.v``, ``frc.spef`` and each corner's written SDC, loaded into OpenSTA with the kit's libraries
and the run-time copies, give the slacks of the sign-off run (r27's timing reports in
``build/signoff-full/timing``, setup at SS and hold at FF in each mode). The tolerance is 1 ps.
While the SDC was written in the router's session, in release 1.0, its budgets counted from other
reference registers and the func setup slack read back 1.0 ps low (+37.00 ps against +38.00 ps),
and with one SDC a mode the FF hold of r20 read back 4.6 ps low.

==========  =====  ==================  ==================  ==================
corner      check  sign-off r27, 1.5   read back, 1.5      sign-off r23, 1.4
==========  =====  ==================  ==================  ==================
func FF     hold   +7.60 ps            +7.60 ps            +7.75 ps
func SS     setup  +44.35 ps           +44.34 ps           +29.88 ps
shift FF    hold   +7.60 ps            +7.60 ps            +7.75 ps
shift SS    setup  +806.42 ps          +806.42 ps          +801.72 ps
==========  =====  ==================  ==================  ==================

Every slack reads back within 0.01 ps in release 1.5. Release 1.4's read back equalled r23's
figures.

Faults
~~~~~~

``make views-faults`` edits a copy of a view for each case and passes only if every check fails
on its copy. All five were caught in release 1.3 (r22), in release 1.4 on the views of r23's
build, and in release 1.5 on the views of its release run (r28), with the reports below.

===================================================  =======================================================  ===================================  ===================================
edited copy                                          what the check reported in r22                           release 1.4                          release 1.5 (r28)
===================================================  =======================================================  ===================================  ===================================
LEF pin ``direct_tdata[10]`` moved by 0.96 um        shapes of the pin differ from the DEF                    caught, with the same report         caught, with the same report
LEF pin ``result_tdata[3]`` on M2 in place of M6     shapes of the pin differ from the DEF                    caught, with the same report         caught, with the same report
LEF without its M6 obstruction                       60,138 um2 of M6 neither obstructed nor pin              caught, 60,138 um2 of M6             caught, 60,138 um2 of M6
model without the setup arc of ``direct_tdata[10]``  the port is timed flat (+316.8 ps) and not on the model  caught, timed flat at +318.0 ps      caught, timed flat at +298.7 ps
SDC with ``core_clk`` at 899 ps                      func SS setup +19.88 ps against sign-off's +29.88 ps     caught, +19.88 ps against +29.88 ps  caught, +34.34 ps against +44.35 ps
===================================================  =======================================================  ===================================  ===================================

Not covered
~~~~~~~~~~~

- The reset inputs carry a 909 ps bound on their wires in the block's SDC, which the models do not
  hold: ``core_rst_n`` and ``cfg_rst_n`` have no arc in any model. The chip must keep that bound in
  its own constraints.
- Unread inputs (the reserved record bits and the address byte offsets) have no arcs in the models.
  The check counts them as untimed in both runs, since the flat figure of such a port is taken
  against a required time of zero.
- No model was written for shift at FF. Hold in shift at FF is read back flat only.
- The abstract was read back against the DEF, but no chip was routed over it.
- The LEF's obstructions cover the pin shapes as well. Whether the chip's router reaches pins under
  an obstruction was not tried.
