Hoarfrost-FRC integration notes
===============================

``frc`` is one flat hard block, placed four times on the ASIC. It is built with
``BANKS`` = 6, so it holds 12 instances of ``fakeram_256x128``. These notes
give what the chip team needs to place, supply, clock and time it. The
behaviour at the ports is in the Hoarfrost-FRC interface note and the
structure in the Hoarfrost-FRC plan.

Release 1.4 is release 1.3's layout changed in metal alone. It adds a freeze
of the counters as CONTROL bit 2, and INFO reads REVISION 2 (see Registers).
The change is wired from spare cells that release 1.3 already holds. No cell
is added, removed, moved or resized, so every base layer is release 1.3's, and
so are the pins, the outline, the power grid, the memory places and the clock
tree. Only the wiring on M1 to M5 changes. Release 1.3's pins are release
1.2's, and its outline, grid, memory places and clock structure release
1.1's.

Release 1.4's figures come from the ECO's recorded sign-off run (r23) and
from the views built from the ECO's layout in r23's build. The other figures
come from the release run of release 1.3 (r22) unless another run is named.
They are given either as release 1.3's for comparison or for what the ECO does
not change, such as the outline, the pins and the grid.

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

Release 1.4 keeps release 1.3's pins, and its sign-off holds the ports, the
pins and their order to release 1.3's layout. Release 1.3's abstract has
release 1.2's pins exactly, and release 1.2's had release 1.1's. The layout's
pin stage places every signal pin from a table
made from release 1.2's abstract (``flow/pins_release12.txt``), because the
pin placer orders the pins anew for a new netlist. ``make lef-pins``
(``checks/lef_pins.py``) compares the 911 pins of the abstract (909 signal
pins, VDD and VSS) by name, direction, use and shape with that table. None
differs in the build of r22. None differs on release 1.4's abstract either,
from the ECO's layout of r23's build, and the check caught its three faults (a
moved shape, a renamed pin and a flipped direction). A chip placed with
release 1.1, 1.2 or 1.3 needs no change at the pins.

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
add 984 cells to the netlist.

Release 1.4 puts 21 spares of the two islands nearest the register block
(``spare_west_0`` and ``spare_west_1``) to use (r23), where the plan had
counted 17. The four more come from nets with wires on M6 or M7, which the
ECO must not change (plan, Release 1.4, As built). The spares keep their
``spare_`` names. One of them, an SDFHx1, holds FREEZE. It is clocked by the
control register's clock gate and sits in scan chain 2. The other spare flops
are on no clock tree and in no scan chain.

A chip flow must keep every spare. They are dont_touch in the block's
database, and a chip-level tool that removes cells without loads must be told
to keep ``spare_*``. A chip tool that skips cells by that name, for scan or
clocks, must not skip the spares that release 1.4 uses.

Clocks
------

- ``core_clk`` has a period of 909 ps (1.1 GHz).
- ``cfg_clk`` must be ``core_clk`` divided by 2, rising with every second
  rising edge of ``core_clk``, and delivered to its own pin. The block times
  every path between the two clocks as a synchronous path of a generated
  clock, with no source latency, so it assumes that the two pins see their
  common edges at the same time.
- Inside the block both trees are balanced to a mean register arrival of
  345.0 ps from the pin (``core_clk``) and 352.1 ps (``cfg_clk``) at SS in
  the layout's own check of release 1.3 (r22). A skew between the pins
  therefore appears one for one at the crossing registers. Release 1.4 keeps
  release 1.3's trees and adds one sink, the FREEZE flop, on the control
  register's clock gate. The own check on release 1.4's layout in r23's
  build read the same means, 345.0 and 352.1 ps, and a skew of 44.6 ps.
  Sign-off of release 1.4 (r23), which uses another timer, reads mean
  arrivals of 348.4 ps (``core_clk``) and 353.9 ps (``cfg_clk``) at SS. The
  chip must keep the arrival of ``cfg_clk`` within 10 ps of ``core_clk`` at
  the pins, either way, at every corner.
- In shift mode both pins carry the same scan clock, at most 200 MHz.

Resets
------

Both resets are asynchronous at the pins and pass a two-stage synchronizer in
their own clock, with the clocks running.

==============  =====================  ==============================================================
reset           minimum low time       effect of this reset alone
==============  =====================  ==============================================================
``core_rst_n``  4 ``core_clk`` cycles  clears every pending entry, queue, watermark, counter and register, drops results not yet transferred, then clears the table (about 260 cycles, STATUS.ready low)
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
  drops 1.35% with ideal sources at those points in release 1.4 (r23), as in
  release 1.3 (r22), so the chip's grid down to the feed points may use the
  rest.
- Power at the sustained workload is 69.7 mW at TT in release 1.4 (r23),
  about 100 mA from 0.7 V, as in release 1.3 (r22). It includes 2 mW
  for each SRAM at full rate (24 mW for the 12), which is an assumption in
  place of a memory power model, and the memories' clock energy on the edges
  that their clock gates pass. It leaves out glitch power.

Scan
----

- Full scan in 16 chains of 1,909 or 1,910 flip-flops, from
  ``scan_in[i]`` to ``scan_out[i]``. The chains shift with ``scan_en`` high on
  both clocks, which must then carry the same clock at 200 MHz at most.
- Release 1.4 changes two chains in metal. The FREEZE flop is cut into chain 2
  right after CONTROL bit 1's flop, and chain 2's last flop moves to the head
  of chain 6. Chains 2, 3 and 6 then hold 1,910 flops and the others 1,909,
  30,547 in all. Test patterns made for release 1.3 do not fit release 1.4 and
  must be generated again.
- A chain that crosses between the two clock trees does so through a lockup
  latch (1 in all). The scan flops have only an inverted output, so each chain
  inverts at every stage. The shift simulation of the flow's own checks
  predicts every ``scan_out`` bit from the traced chains. It passed on
  release 1.3's layout in the build of r22, and on release 1.4's in the build
  of r23 with the ECO's chain file.
  The chains were stitched anew in release 1.3, so the order of flops in a
  chain differs from release 1.1's.
- ``scan_en`` is low in functional operation. It also enables every clock gate,
  so the block must not run functionally with ``scan_en`` high.

Registers
---------

Release 1.4 adds FREEZE as CONTROL bit 2, with a reset value of 0. While it is
1 the ten counters count nothing, so software can read a set of counters that
describes one moment. Events in that time are not counted. A COUNTER_CLEAR
write and a core reset still clear the counters, the core reset clears
FREEZE, and a cfg reset alone leaves it as it is. CONTROL's three bits share
byte 0, so software sets FREEZE by a read-modify-write that keeps the enables.
A write of 0x00000004 alone would also disable both feeds. The rules and the
timing of a FREEZE write against the counted events are in the interface note
(Registers and Register access). No other register changes apart from INFO.

Release identification
----------------------

Software tells the register maps apart by the REVISION field of INFO (bits
11:8), which reads 2 in release 1.4, 1 in releases 1.2 and 1.3 and 0 in
release 1.1. INFO therefore reads 0x46520206 in release 1.4, 0x46520106 in
releases 1.2 and 1.3 and 0x46520006 in release 1.1 (interface note,
Registers). Software should use FREEZE only where REVISION reads 2, because
bit 2 of CONTROL reads 0 and ignores writes in earlier releases. Releases 1.2
and 1.3 behave the same at every port and register, so software cannot tell
them apart, and need not.

Timing budgets
--------------

The block meets these budgets against the mean clock arrival at its port
registers, with 27 ps of setup and 8 ps of hold uncertainty, 5% OCV and 10%
on the SRAM's delays. Each input is driven by ``BUFx4_ASAP7_75t_L`` and each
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
and on release 1.4's (``build/eco/layout/final.gds`` of r23's build, the file
that r23 signed off and that ``frc.gds`` copies).

Views
-----

``make views`` builds the hand-off views from the routed layout, running the layout flow first
where it is out of date. Nothing it writes is committed. ``make views-check`` reads every view back
as the chip team would and compares it with the sign-off reports, and ``make views-faults`` shows
that check failing on edited copies. Release 1.3's views came from the main flow's layout
(``build/flow/views``) and were read back against r22's reports.

Release 1.4's views were built in the same way from the ECO's routed layout of r23's build, into
``build/eco/layout/views``, and read back against r23's reports (``build/signoff-eco-record``). The
ECO script of that build is the one in commit e88adb2. The figures in this section are release
1.4's, from both targets on those views. Where a figure is compared with release 1.3's, it is
r22's.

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
  date line. That comparison was not repeated for releases 1.1 to 1.4.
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
- The SRAM macro is a black box in the GDS and has only a typical timing view, which the SDC
  derates by 10% either way. Every figure inside the block that rests on a path through an SRAM is
  therefore an estimate. No figure of this section rests on one in release 1.3. Every port is
  registered next to its pin, and no SRAM lies on the worst path of any port group at SS and FF in
  func, nor on the worst hold paths of r22 and r23. The worst setup path inside the block starts
  at an SRAM's read data (``u_bank[0].u_bank.u_way1.u_ram`` into ``c_read_hit[1]``, +29.9 ps in
  both r23 and r22), which is such an estimate. Hold into the memories'
  inputs rests on the same views: the flow pads every memory input under 12 ps on its own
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
clock, corner  release 1.4 (ps)                    release 1.3 (ps)
=============  ==================================  ==================================
core_clk, SS   input +56.6 and -54.0, output 48.8  input +57.8 and -55.2, output 51.2
core_clk, FF   input +36.2 and -39.6, output 29.1  input +36.3 and -39.7, output 29.3
cfg_clk, SS    input +38.7 and -24.0, output 47.0  input +38.7 and -24.0, output 47.0
cfg_clk, FF    input +21.9 and -14.1, output 26.6  input +21.9 and -14.1, output 26.6
=============  ==================================  ==================================

The moves come from the top's SDC that the check writes (``top_func_SS.sdc`` and
``top_func_FF.sdc`` under ``views/check``). Release 1.4 keeps release 1.3's clock trees, with one
sink added on the control register's clock gate. Its ``cfg_clk`` moves equal release 1.3's. Its
``core_clk`` moves at SS are 1.2 ps smaller at the inputs and 2.4 ps smaller at the outputs, and
those at FF differ by 0.2 ps at most.

The flat figures come from the routed netlist, SPEF and written SDC read into OpenSTA, the model
figures from the top. The tolerance is 30 ps, the distance from the mean arrival that the limits
allow a port register on ASAP7, because the model cannot tell where the register behind an output
sits in the tree. Each row is the worst port of the group.

========  ======================  =====  =========  ==========  ===============  ==============
corner    port group              check  flat (ps)  model (ps)  difference (ps)  tolerance (ps)
========  ======================  =====  =========  ==========  ===============  ==============
func SS   direct stream in        setup  +33.3      +27.8       -5.5             30
func SS   direct stream in        hold   +40.5      +45.7       +5.2             30
func SS   consolidated stream in  setup  +45.9      +40.2       -5.7             30
func SS   consolidated stream in  hold   +32.7      +44.2       +11.6            30
func SS   result stream out       setup  +118.0     +111.5      -6.5             30
func SS   result stream out       hold   +42.9      +51.7       +8.8             30
func SS   AXI4-Lite               setup  +623.0     +617.6      -5.4             30
func SS   AXI4-Lite               hold   +28.3      +34.5       +6.2             30
func SS   scan                    setup  +206.5     +199.0      -7.4             30
func SS   scan                    hold   +39.9      +48.9       +8.9             30
func FF   direct stream in        setup  +254.0     +251.3      -2.6             30
func FF   direct stream in        hold   +16.5      +20.1       +3.5             30
func FF   consolidated stream in  setup  +264.0     +261.4      -2.6             30
func FF   consolidated stream in  hold   +15.7      +18.6       +2.9             30
func FF   result stream out       setup  +309.8     +305.4      -4.4             30
func FF   result stream out       hold   +17.6      +22.4       +4.8             30
func FF   AXI4-Lite               setup  +748.8     +746.1      -2.7             30
func FF   AXI4-Lite               hold   +10.4      +13.2       +2.9             30
func FF   scan                    setup  +313.5     +315.8      +2.2             30
func FF   scan                    hold   +18.8      +20.3       +1.6             30
shift SS  direct stream in        setup  +3484.3    +3478.8     -5.5             30
shift SS  direct stream in        hold   +40.5      +45.7       +5.2             30
shift SS  consolidated stream in  setup  +3496.9    +3491.2     -5.7             30
shift SS  consolidated stream in  hold   +32.7      +44.2       +11.6            30
shift SS  result stream out       setup  +3569.0    +3562.5     -6.5             30
shift SS  result stream out       hold   +42.9      +51.7       +8.8             30
shift SS  AXI4-Lite               setup  +3705.0    +3699.6     -5.4             30
shift SS  AXI4-Lite               hold   +28.3      +34.5       +6.2             30
shift SS  scan                    setup  +3707.5    +3700.0     -7.4             30
shift SS  scan                    hold   +39.9      +48.9       +8.9             30
========  ======================  =====  =========  ==========  ===============  ==============

Every group is within the tolerance in release 1.4, as in release 1.3 (r22), and the largest
difference is 11.6 ps in both. Single ports are compared too. A port that is timed in one run and
not in the other fails the check. In release 1.4, 148 single-port checks lie beyond 30 ps without
failing it, as in release 1.3. All of them are the 37 ``csr_*`` outputs at SS in func and shift,
about 40 ps low in setup and 38 ps low in hold on the model, on its pessimistic side, as in
releases 1.1 and 1.2. The cause has not been traced.

Sign-off slacks read back
~~~~~~~~~~~~~~~~~~~~~~~~~

``frc.v``, ``frc.spef`` and each corner's written SDC, loaded into OpenSTA with the kit's libraries
and the run-time copies, give the slacks of the sign-off run (r23's timing reports, setup at SS
and hold at FF in each mode). The tolerance is 1 ps.
While the SDC was written in the router's session, in release 1.0, its budgets counted from other
reference registers and the func setup slack read back 1.0 ps low (+37.00 ps against +38.00 ps),
and with one SDC a mode the FF hold of r20 read back 4.6 ps low.

==========  =====  ==================  ==================  ==================
corner      check  sign-off r23, 1.4   read back, 1.4      sign-off r22, 1.3
==========  =====  ==================  ==================  ==================
func FF     hold   +7.75 ps            +7.75 ps            +7.75 ps
func SS     setup  +29.88 ps           +29.88 ps           +29.88 ps
shift FF    hold   +7.75 ps            +7.75 ps            +7.75 ps
shift SS    setup  +801.72 ps          +801.72 ps          +801.72 ps
==========  =====  ==================  ==================  ==================

Faults
~~~~~~

``make views-faults`` edits a copy of a view for each case and passes only if every check fails
on its copy. All five were caught in release 1.3 (r22) and in release 1.4, on the views of r23's
build, with the reports below.

===================================================  =======================================================  ====================================
edited copy                                          what the check reported in r22                           release 1.4
===================================================  =======================================================  ====================================
LEF pin ``direct_tdata[10]`` moved by 0.96 um        shapes of the pin differ from the DEF                    caught, with the same report
LEF pin ``result_tdata[3]`` on M2 in place of M6     shapes of the pin differ from the DEF                    caught, with the same report
LEF without its M6 obstruction                       60,138 um2 of M6 neither obstructed nor pin              caught, 60,138 um2 of M6
model without the setup arc of ``direct_tdata[10]``  the port is timed flat (+316.8 ps) and not on the model  caught, timed flat at +318.0 ps
SDC with ``core_clk`` at 899 ps                      func SS setup +19.88 ps against sign-off's +29.88 ps     caught, +19.88 ps against +29.88 ps
===================================================  =======================================================  ====================================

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
