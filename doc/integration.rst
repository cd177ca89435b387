Hoarfrost-FRC integration notes
===============================

``frc`` is one flat hard block, placed four times on the ASIC. It is built with
``BANKS`` = 6, so it holds 12 instances of ``fakeram_256x128``. These notes
give what the chip team needs to place, supply, clock and time it. The
behaviour at the ports is in the Hoarfrost-FRC interface note and the
structure in the Hoarfrost-FRC plan.

Release 1.3 is a new layout of the block from RTL that carries release 1.2's
register change, with 41 islands of spare cells for a later metal-only fix.
For the chip team nothing changes at the pins or in the registers: the
outline, the pins, the power grid, the memory places and the clock structure
are release 1.1's, the abstract's pins equal release 1.2's, and the register
map is release 1.2's. Figures come from the release run of release 1.3 (r22)
unless another run is named.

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

Release 1.3's abstract has release 1.2's pins exactly, and release 1.2's had
release 1.1's. The layout's pin stage places every signal pin from a table
made from release 1.2's abstract (``flow/pins_release12.txt``), because the
pin placer orders the pins anew for a new netlist. ``make lef-pins``
(``checks/lef_pins.py``) compares the 911 pins of the abstract (909 signal
pins, VDD and VSS) by name, direction, use and shape with that table, and in
the build of r22 none differs. A chip
placed with release 1.1 or 1.2 therefore needs no change at the pins.

Spare cells
-----------

The block holds 41 islands of spare cells for a metal-only fix, five in each
of the west and east strips, four in each bank's strip and seven in the
channel between the memory rows (plan, Spare cells). Each island holds 20 LVT
cells (two INVx2, a BUFx4, two NAND2x1, four NOR2x1, an AND4x1, an AND5x1, an
OR4x1, four AO21x1, an OA21x2, an AO22x1, an XOR2x1 and an SDFHx1) and four
TIELOx1 that hold every input low. Instances are named
``spare_<region>_<island>_<kind>_<n>``, such as ``spare_bank4_2_NOR2x1_3``,
and their tie nets ``spare_<region>_<island>_tied_<n>``. Their outputs are
open, and the written netlists leave those pins out. They are FIXED and
powered from the rails like any cell. The spare flops are on no clock tree
and in no scan chain, so they change neither the chains nor the clock figures
below. The spares take 96.8 um2 and add 984 cells to the netlist. A chip
flow must keep them: they are dont_touch in the block's database, and a
chip-level tool that removes cells without loads must be told to keep
``spare_*``.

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
  the layout's own check of release 1.3 (r22), so a skew between the pins
  appears one for one at the crossing registers. The trees are built anew in
  release 1.3, so these arrivals differ from release 1.1's (336 and 330 ps).
  The chip must keep the arrival of ``cfg_clk`` within 10 ps of ``core_clk``
  at the pins, either way, at every corner.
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
  drops 1.35% with ideal sources at those points in r22 (1.22% in release
  1.1), so the chip's grid down to the feed points may use the rest.
- Power at the sustained workload is 69.7 mW at TT in r22 (about 100 mA
  from 0.7 V; 69.1 mW in release 1.1). It includes 2 mW for each SRAM at
  full rate (24 mW for the 12), which is an assumption in place of a memory power
  model, and the memories' clock energy on the edges that their clock gates
  pass. It leaves out glitch power.

Scan
----

- Full scan in 16 chains of 1,909 or 1,910 flip-flops, from
  ``scan_in[i]`` to ``scan_out[i]``. The chains shift with ``scan_en`` high on
  both clocks, which must then carry the same clock at 200 MHz at most.
- A chain that crosses between the two clock trees does so through a lockup
  latch (1 in all). The scan flops have only an inverted output, so each chain
  inverts at every stage. The shift simulation of the flow's own checks
  predicts every ``scan_out`` bit from the traced chains, and it passed on
  release 1.3's layout in the build of r22. The chains are stitched anew in
  release 1.3, so the order of flops in a chain differs from release 1.1's.
- ``scan_en`` is low in functional operation. It also enables every clock gate,
  so the block must not run functionally with ``scan_en`` high.

Release identification
----------------------

Software tells the register maps apart by the REVISION field of INFO (bits
11:8), which reads 1 in releases 1.2 and 1.3 and 0 in release 1.1. INFO
therefore reads 0x46520106 in releases 1.2 and 1.3 and 0x46520006 in release
1.1 (interface note, Registers). Releases 1.2 and 1.3 behave the same at
every port and register, so software cannot tell them apart, and need not.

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
run (r16), and the layer check passed on release 1.3's GDS in the build of
r22.

Views
-----

``make views`` builds the hand-off views from the routed layout into ``build/flow/views``, running
the layout flow first where it is out of date. Nothing it writes is committed. ``make views-check``
reads every view back as the chip team would and compares it with the sign-off reports in
``build/signoff-full``, and ``make views-faults`` shows that check failing on edited copies.

The figures in this section come from both targets in the build of the release run of release 1.3
(r22), on the views of its layout and against its sign-off reports. Where a figure is compared with
release 1.2's, it is r17's.

=========================================  ================================================  ==========================================
file                                       contents                                          rests on
=========================================  ================================================  ==========================================
``frc.gds``                                merged layout on M1 to M7                         the layout's ``final.gds``, copied
``frc.lef``                                abstract: die 299.376 x 200.88 um, 909 signal     routed database, ``write_abstract_lef
                                           pins with layer and shape, VDD and VSS on M7,     -bloat_occupied_layers`` in the router
                                           M1 to M7 obstructed over the whole die
``frc.v``                                  routed netlist without taps, fill and decaps      routed database
``frc_physical.v``                         routed netlist with every physical cell and the   routed database
                                           supply connections
``frc.spef``                               parasitics of the routed layout                   OpenROAD's extraction of ``final.def``
                                                                                             with the kit's rules
``frc_func_SS.sdc``, ``frc_func_FF.sdc``,  each mode's constraints at each corner as the     the mode's SDC read with the built tree
``frc_shift_SS.sdc``, ``frc_shift_FF.sdc``  block reads them                                  in OpenROAD at that corner, then written
                                                                                             out
``frc_func_SS.lib``, ``frc_func_FF.lib``,  timing models, one cell ``frc`` each              routed database, SPEF and the mode's SDC
``frc_shift_SS.lib``                                                                         without driving cells, one corner a session
``lib/``                                   run-time copies of the kit's sequential           the kit's SS and FF libraries
                                           libraries
=========================================  ================================================  ==========================================

Notes on the views:

- SS is 0.63 V and 100 C, FF is 0.77 V and 0 C. The kit has one set of RC rules, so ``frc.spef``
  serves both corners. Extraction takes the cut resistances from the platform's RC script, as
  sign-off does, and in release 1.0 the file equalled sign-off r09's own extraction apart from its
  date line. That comparison was not repeated for releases 1.1 to 1.3.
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
  therefore an estimate. No figure of this section rests on one. Every port is registered next to
  its pin, and no SRAM lies on the worst path of any port group at SS and FF in func, nor on the
  worst hold paths of r22. The worst setup path inside the block starts at an SRAM's read data
  (+29.9 ps in r22, +39.2 ps in release 1.2), which is such an estimate. Hold into the memories'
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
clock, corner  release 1.3 (ps)                    release 1.2 (ps)
=============  ==================================  ==================================
core_clk, SS   input +57.8 and -55.2, output 51.2  input +57.5 and -77.2, output 50.0
core_clk, FF   input +36.3 and -39.7, output 29.3  input +41.1 and -37.2, output 28.9
cfg_clk, SS    input +38.7 and -24.0, output 47.0  input +35.3 and -20.5, output 40.8
cfg_clk, FF    input +21.9 and -14.1, output 26.6  input +21.7 and -11.6, output 23.9
=============  ==================================  ==================================

The moves come from the top's SDC that the check writes (``top_func_SS.sdc`` and
``top_func_FF.sdc`` under ``views/check``). They follow the new clock trees of release 1.3 and, at
FF, the reference register that each corner's SDC now picks (see the notes above).

The flat figures come from the routed netlist, SPEF and written SDC read into OpenSTA, the model
figures from the top. The tolerance is 30 ps, the distance from the mean arrival that the limits
allow a port register on ASAP7, because the model cannot tell where the register behind an output
sits in the tree. Each row is the worst port of the group.

========  ======================  =====  =========  ==========  ===============  ==============
corner    port group              check  flat (ps)  model (ps)  difference (ps)  tolerance (ps)
========  ======================  =====  =========  ==========  ===============  ==============
func SS   direct stream in        setup  +32.1      +26.7       -5.5             30
func SS   direct stream in        hold   +39.3      +44.5       +5.2             30
func SS   consolidated stream in  setup  +44.7      +39.1       -5.7             30
func SS   consolidated stream in  hold   +31.5      +43.1       +11.6            30
func SS   result stream out       setup  +116.8     +110.3      -6.5             30
func SS   result stream out       hold   +41.7      +50.5       +8.8             30
func SS   AXI4-Lite               setup  +623.0     +617.6      -5.4             30
func SS   AXI4-Lite               hold   +28.1      +34.4       +6.2             30
func SS   scan                    setup  +207.6     +196.7      -11.0            30
func SS   scan                    hold   +38.8      +47.7       +8.8             30
func FF   direct stream in        setup  +253.9     +251.3      -2.6             30
func FF   direct stream in        hold   +16.4      +20.0       +3.5             30
func FF   consolidated stream in  setup  +263.9     +261.3      -2.6             30
func FF   consolidated stream in  hold   +15.6      +18.5       +2.9             30
func FF   result stream out       setup  +309.8     +305.3      -4.4             30
func FF   result stream out       hold   +17.5      +22.3       +4.8             30
func FF   AXI4-Lite               setup  +748.8     +746.1      -2.7             30
func FF   AXI4-Lite               hold   +10.3      +13.3       +2.9             30
func FF   scan                    setup  +313.6     +315.6      +2.0             30
func FF   scan                    hold   +18.7      +20.3       +1.6             30
shift SS  direct stream in        setup  +3483.1    +3477.7     -5.5             30
shift SS  direct stream in        hold   +39.3      +44.5       +5.2             30
shift SS  consolidated stream in  setup  +3495.7    +3490.1     -5.7             30
shift SS  consolidated stream in  hold   +31.5      +43.1       +11.6            30
shift SS  result stream out       setup  +3567.8    +3561.3     -6.5             30
shift SS  result stream out       hold   +41.7      +50.5       +8.8             30
shift SS  AXI4-Lite               setup  +3705.0    +3699.6     -5.4             30
shift SS  AXI4-Lite               hold   +28.1      +34.4       +6.2             30
shift SS  scan                    setup  +3708.6    +3697.7     -11.0            30
shift SS  scan                    hold   +38.8      +47.7       +8.8             30
========  ======================  =====  =========  ==========  ===============  ==============

Every group is within the tolerance. Single ports are compared too. A port that is timed in one
run and not in the other fails the check, and 148 single-port checks lie beyond 30 ps without
failing it (198 in release 1.2). All of them are the 37 ``csr_*`` outputs at SS in func and shift,
about 40 ps low in setup and 38 ps low in hold on the model, on its pessimistic side, as in
releases 1.1 and 1.2. The outliers of release 1.2 at ``scan_in[3]`` and at 24 result and scan
outputs are gone with the new trees. The cause has not been traced.

Sign-off slacks read back
~~~~~~~~~~~~~~~~~~~~~~~~~

``frc.v``, ``frc.spef`` and each corner's written SDC, loaded into OpenSTA with the kit's libraries
and the run-time copies, give the slacks of the sign-off run (r22's reports under
``build/signoff-full/timing``, setup at SS and hold at FF in each mode). The tolerance is 1 ps.
While the SDC was written in the router's session, in release 1.0, its budgets counted from other
reference registers and the func setup slack read back 1.0 ps low (+37.00 ps against +38.00 ps),
and with one SDC a mode the FF hold of r20 read back 4.6 ps low.

==========  =====  ================  ==============
corner      check  sign-off r22     read back
==========  =====  ================  ==============
func FF     hold   +7.75 ps          +7.75 ps
func SS     setup  +29.88 ps         +29.88 ps
shift FF    hold   +7.75 ps          +7.75 ps
shift SS    setup  +801.72 ps        +801.72 ps
==========  =====  ================  ==============

Faults
~~~~~~

``make views-faults`` edits a copy of a view for each case and passes only if every check fails
on its copy. All five were caught:

===================================================  =======================================================
edited copy                                          what the check reported
===================================================  =======================================================
LEF pin ``direct_tdata[10]`` moved by 0.96 um        shapes of the pin differ from the DEF
LEF pin ``result_tdata[3]`` on M2 in place of M6     shapes of the pin differ from the DEF
LEF without its M6 obstruction                       60,138 um2 of M6 neither obstructed nor pin
model without the setup arc of ``direct_tdata[10]``  the port is timed flat (+316.8 ps) and not on the model
SDC with ``core_clk`` at 899 ps                      func SS setup +19.88 ps against sign-off's +29.88 ps
===================================================  =======================================================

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
