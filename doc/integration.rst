Hoarfrost-FRC integration notes
===============================

``frc`` is one flat hard block, placed four times on the ASIC. It is built with
``BANKS`` = 6, so it holds 12 instances of ``fakeram_256x128``. These notes
give what the chip team needs to place, supply, clock and time it. The
behaviour at the ports is in the Hoarfrost-FRC interface note and the
structure in the Hoarfrost-FRC plan.

Release 1.2 is release 1.1's routed layout with one register change put in as
an ECO, which added 27 cells in free sites, removed only the fill under them
and routed 73 nets again (README, Release 1.2; Release 1.2 ECO). The
outline, pins, placement and clock trees are release 1.1's, and sign-off's
frozen check found no change to any of them. Figures come from the recorded
run of release 1.2 (r17, commit 2bb2903) unless another run is named. The
release run of release 1.2 (r18, commit f298ef0) gave the same sign-off
figures, the read-back and the pins included.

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

Release 1.2's abstract has release 1.1's pins exactly. ``make lef-pins``
(``checks/lef_pins.py``) compares the 911 pins of the two abstracts (909
signal pins, VDD and VSS) by name, direction, use and shape, and in the build
of the recorded run of release 1.2 (r17) none differs. The two abstracts of
that build are the same file byte for byte. A chip placed with release 1.1
therefore needs no change at the pins.

Clocks
------

- ``core_clk`` has a period of 909 ps (1.1 GHz).
- ``cfg_clk`` must be ``core_clk`` divided by 2, rising with every second
  rising edge of ``core_clk``, and delivered to its own pin. The block times
  every path between the two clocks as a synchronous path of a generated
  clock, with no source latency, so it assumes that the two pins see their
  common edges at the same time.
- Inside the block both trees are balanced to a mean register arrival of
  336 ps from the pin (``core_clk``) and 330 ps (``cfg_clk``) at SS in the
  layout's own check of release 1.1 (r16), so a skew between the pins
  appears one for one at the crossing registers. The ECO did not change the
  trees. In r17 the worst hold slacks between the clocks at FF are 12.9 ps
  from ``cfg_clk`` to ``core_clk`` and 20.3 ps the other way, and the worst
  setup slacks at SS 184 ps and 261 ps. A ``cfg_clk`` that arrives early
  spends the first, a late one the second. Of these only the setup slack
  from ``cfg_clk`` to ``core_clk`` differs from release 1.1, where it was
  238 ps, because ``write_strobe[0]`` now drives seven more gates (the ECO's
  clear selects). The chip must keep the arrival of ``cfg_clk`` within 10 ps
  of ``core_clk`` at the pins, either way, at every corner.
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
  drops 1.22% with ideal sources at those points in r17, as in release 1.1,
  so the chip's grid down to the feed points may use the rest.
- Power at the sustained workload is 69.1 mW at TT in r17 (about 99 mA
  from 0.7 V), unchanged from release 1.1. It includes 2 mW for each SRAM at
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
  predicts every ``scan_out`` bit from the traced chains. The ECO kept the
  chains, and these checks passed on release 1.2's layout in the build of
  r17.
- ``scan_en`` is low in functional operation. It also enables every clock gate,
  so the block must not run functionally with ``scan_en`` high.

Release identification
----------------------

Software tells the two releases apart by the REVISION field of INFO (bits
11:8), which reads 1 in release 1.2 and 0 in release 1.1. INFO therefore
reads 0x46520106 in release 1.2 and 0x46520006 in release 1.1 (interface
note, Registers).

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
   python3 checks/gds_layers.py build/eco/layout/final.gds

It writes the technology LEF, the KLayout technology and layer properties,
the extraction rules and the router's track, RC and layer settings without
M8, M9, V7 to V9 and Pad. The check and the tests show that each file differs
from the kit only by those removals, and the last line fails on any shape of
the block's GDS on a removed layer (release 1.1's GDS is
``build/flow/final.gds``). All of them passed in release 1.1's release run
(r16), and the layer check passed on release 1.2's GDS in the build of r17
and in its release run (r18).

Views
-----

``make views`` builds release 1.2's hand-off views from the ECO's routed layout into
``build/eco/layout/views``, running the layout flow and the ECO first where they are out of date.
``make views VIEWS_FROM=build/flow`` builds release 1.1's from the frozen flow's layout into
``build/flow/views``. Nothing either writes is committed. ``make views-check`` reads every view back
as the chip team would and compares it with the ECO's sign-off, and ``make views-faults`` shows that
check failing on edited copies. Release 1.1's views are checked against release 1.1's sign-off with
``VIEWS_FROM=build/flow VIEWS_CONFIG=signoff/frc.toml VIEWS_SIGNOFF=build/signoff-full/timing``.

The figures in this section come from both targets in the build of the recorded run of release 1.2
(r17), on the views of its layout and against its sign-off reports. Where a figure differs from
release 1.1's (r15, commit 040df5f), the text says so.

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
``frc_func.sdc``, ``frc_shift.sdc``        each mode's constraints as the block reads them   the mode's SDC read with the built tree
                                                                                             in OpenROAD, then written out
``frc_func_SS.lib``, ``frc_func_FF.lib``,  timing models, one cell ``frc`` each              routed database, SPEF and the mode's SDC
``frc_shift_SS.lib``                                                                         without driving cells, one corner a session
``lib/``                                   run-time copies of the kit's sequential           the kit's SS and FF libraries
                                           libraries
=========================================  ================================================  ==========================================

Notes on the views:

- SS is 0.63 V and 100 C, FF is 0.77 V and 0 C. The kit has one set of RC rules, so ``frc.spef``
  serves both corners. Extraction takes the cut resistances from the platform's RC script, as
  sign-off does, and in release 1.0 the file equalled sign-off r09's own extraction apart from its
  date line. That comparison was not repeated for release 1.1 or 1.2.
- Each model is written in a session that has only its own corner loaded, from the mode's SDC with
  the ``set_driving_cell`` lines removed. The driver on the clock port would otherwise be counted
  into every arc of the model.
- The copies in ``lib/`` drop the ``when`` condition of the clock gates' clock arcs. OpenSTA passes
  no clock edge through a gate whose enable or test enable is held at 1, which would leave the
  registers behind it untimed in shift. Sign-off times them the same way. The check and any chip
  run that reads ``frc.v`` need these copies.
- The written SDC names, for each port budget, the register nearest the mean clock arrival at SS as
  its reference pin. In release 1.2 these are ``u_bank[3].u_bank.w_old[164]$_DFFE_PP_/CLK`` for
  ``core_clk`` and ``u_csr.write_commit$_SDFF_PP0_/CLK`` for ``cfg_clk``. Release 1.1 used
  ``u_bank[4].u_bank.c_read[152]$_DFF_P_/CLK`` for ``core_clk``. The ECO touched neither register
  nor the tree, but another register now lies nearest the mean. The read-back below equals
  sign-off's slacks, which it would not with another register. The SDC is written in OpenROAD
  because the router's timer, with the same SPEF, placed the registers up to 0.17 ps apart from
  OpenSTA and counted the SRAMs' clock pins into the mean, and so picked other registers.
- The reference is chosen at SS, so at FF it can sit several picoseconds off the mean, and the port
  figures at FF move with it. Release 1.2's ``core_clk`` reference arrives about 7 ps (early) and
  10 ps (late) after release 1.1's at FF, and the stream and scan figures at FF below differ from
  release 1.1's by about that much.
- The SRAM macro is a black box in the GDS and has only a typical timing view, which the SDC
  derates by 10% either way. Every figure inside the block that rests on a path through an SRAM is
  therefore an estimate. No figure of this section rests on one. Every port is registered next to
  its pin, and no SRAM lies on the worst path of any port group at SS and FF in func, nor on the
  worst setup and hold paths of r17. The worst setup paths inside the block start at an SRAM's read
  data (+39.2 ps in r17, as in release 1.1), which is such an estimate.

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
clock, corner  release 1.2 (ps)                    release 1.1 (ps)
=============  ==================================  ==================================
core_clk, SS   input +57.5 and -77.2, output 50.0  input +57.1 and -76.8, output 49.4
core_clk, FF   input +41.1 and -37.2, output 28.9  input +31.6 and -44.6, output 26.7
cfg_clk, SS    input +35.3 and -20.5, output 40.8  input +35.4 and -20.4, output 40.8
cfg_clk, FF    input +21.7 and -11.6, output 23.9  input +21.7 and -11.6, output 23.9
=============  ==================================  ==================================

The moves come from the top's SDC that the check writes (``top_func_SS.sdc`` and
``top_func_FF.sdc`` under ``views/check``). Only the ``core_clk`` moves at FF changed by more than
1 ps, with the new reference register (see the notes above).

The flat figures come from the routed netlist, SPEF and written SDC read into OpenSTA, the model
figures from the top. The tolerance is 30 ps, the distance from the mean arrival that the limits
allow a port register on ASAP7, because the model cannot tell where the register behind an output
sits in the tree. Each row is the worst port of the group.

========  ======================  =====  =========  ==========  ===============  ==============
corner    port group              check  flat (ps)  model (ps)  difference (ps)  tolerance (ps)
========  ======================  =====  =========  ==========  ===============  ==============
func SS   direct stream in        setup  +38.8      +30.1       -8.7             30
func SS   direct stream in        hold   +28.1      +42.8       +14.7            30
func SS   consolidated stream in  setup  +59.1      +49.6       -9.5             30
func SS   consolidated stream in  hold   +30.6      +43.8       +13.1            30
func SS   result stream out       setup  +112.3     +102.5      -9.8             30
func SS   result stream out       hold   +34.2      +47.9       +13.7            30
func SS   AXI4-Lite               setup  +615.6     +610.5      -5.1             30
func SS   AXI4-Lite               hold   +29.7      +35.6       +6.0             30
func SS   scan                    setup  +201.7     +218.1      +16.4            30
func SS   scan                    hold   +30.4      +13.7       -16.7            30
func FF   direct stream in        setup  +250.3     +246.0      -4.3             30
func FF   direct stream in        hold   +15.3      +21.4       +6.1             30
func FF   consolidated stream in  setup  +261.9     +255.5      -6.4             30
func FF   consolidated stream in  hold   +16.1      +21.2       +5.1             30
func FF   result stream out       setup  +286.6     +280.5      -6.2             30
func FF   result stream out       hold   +25.2      +32.9       +7.7             30
func FF   AXI4-Lite               setup  +743.8     +741.1      -2.6             30
func FF   AXI4-Lite               hold   +10.6      +13.7       +3.1             30
func FF   scan                    setup  +299.7     +301.9      +2.2             30
func FF   scan                    hold   +22.9      +9.8        -13.0            30
shift SS  direct stream in        setup  +3489.8    +3481.1     -8.7             30
shift SS  direct stream in        hold   +28.1      +42.8       +14.7            30
shift SS  consolidated stream in  setup  +3510.1    +3500.6     -9.5             30
shift SS  consolidated stream in  hold   +30.6      +43.8       +13.1            30
shift SS  result stream out       setup  +3563.3    +3553.5     -9.8             30
shift SS  result stream out       hold   +34.2      +47.9       +13.7            30
shift SS  AXI4-Lite               setup  +3697.6    +3692.5     -5.1             30
shift SS  AXI4-Lite               hold   +29.7      +35.6       +6.0             30
shift SS  scan                    setup  +3702.7    +3719.1     +16.4            30
shift SS  scan                    hold   +30.4      +13.7       -16.7            30
========  ======================  =====  =========  ==========  ===============  ==============

Every group is within the tolerance. Single ports are compared too. A port that is timed in one
run and not in the other fails the check, and 198 single-port checks lie beyond 30 ps without
failing it (150 in release 1.1). All of them are on the pessimistic side of the model:

- the 37 ``csr_*`` outputs at SS in func and shift, about 34 ps low in setup and 31 ps low in hold,
  as in release 1.1,
- the hold of ``scan_in[3]`` at SS in both modes, 52 ps low, as in release 1.1,
- the hold of 23 ``result_tdata`` bits and ``scan_out[11]`` at SS in both modes, 30.0 to 30.9 ps
  low. These 24 outputs were 29.0 to 29.9 ps low in release 1.1 and each moved by about 1 ps.

The cause has not been traced.

Sign-off slacks read back
~~~~~~~~~~~~~~~~~~~~~~~~~

``frc.v``, ``frc.spef`` and the written SDC, loaded into OpenSTA with the kit's libraries and the
run-time copies, give the slacks of the sign-off run (r17's reports under
``build/signoff-eco-full/timing``, setup at SS and hold at FF in each mode). The tolerance is 1 ps.
Only the func setup slack differs from release 1.1 (+39.09 ps in r15).
While the SDC was written in the router's session, in release 1.0, its budgets counted from other
reference registers and the func setup slack read back 1.0 ps low (+37.00 ps against +38.00 ps).

==========  =====  ================  ==============
corner      check  sign-off r17      read back
==========  =====  ================  ==============
func SS     setup  +38.75 ps         +38.75 ps
func FF     hold   +5.66 ps          +5.66 ps
shift SS    setup  +809.51 ps        +809.51 ps
shift FF    hold   +5.66 ps          +5.66 ps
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
model without the setup arc of ``direct_tdata[10]``  the port is timed flat (+305.5 ps) and not on the model
SDC with ``core_clk`` at 899 ps                      func SS setup +28.75 ps against sign-off's +38.75 ps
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
