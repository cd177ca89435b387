Hoarfrost-FRC integration notes
===============================

``frc`` is one flat hard block, placed four times on the ASIC. It is built with
``BANKS`` = 6, so it holds 12 instances of ``fakeram_256x128``. These notes
give what the chip team needs to place, supply, clock and time it. The
behaviour at the ports is in the Hoarfrost-FRC interface note and the
structure in the Hoarfrost-FRC plan. Figures come from the release run named
in the README unless another run is named.

Outline and metal
-----------------

- Die 299.376 x 200.88 um (60,139 um2), core 295.056 x 196.56 um at an offset of
  2.16 um on every side. The outline is frozen.
- The block uses M1 to M7 and draws nothing on M8, M9, their vias or Pad. The
  chip's stack ends at M7, so no metal is left to the chip above the block.
- The LEF abstract obstructs M1 to M7 over the whole die, apart from the pins,
  so the chip's router cannot use any track over the block. Chip routing goes
  around it.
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

=============================================  ======  ===================  ==========
ports                                          edge    span (um)            layers
=============================================  ======  ===================  ==========
``direct_*``                                   west    y 101 to 196         M4, M6
``consolidated_*``                             west    y 5 to 100           M4, M6
``result_*``                                   east    y 5 to 196           M4, M6
``csr_*``                                      south   x 5 to 55            M5
``core_clk``, ``cfg_clk``, resets, ``scan_en``   south   x 136 to 142         M5
``scan_in[15:0]``, ``scan_out[15:0]``          south   x 73 to 226          M5
=============================================  ======  ===================  ==========

Clocks
------

- ``core_clk`` has a period of 909 ps (1.1 GHz).
- ``cfg_clk`` must be ``core_clk`` divided by 2, rising with every second
  rising edge of ``core_clk``, and delivered to its own pin. The block times
  every path between the two clocks as a synchronous path of a generated
  clock, with no source latency, so it assumes that the two pins see their
  common edges at the same time.
- Inside the block both trees are balanced to a mean register arrival of
  about 311 ps from the pin (``core_clk``) and 305 ps (``cfg_clk``), so a skew
  between the pins appears one for one at the crossing registers. In the
  sign-off run r07 the worst hold slacks between the clocks at FF were 24 ps
  from ``cfg_clk`` to ``core_clk`` and 30 ps the other way, and the worst setup
  slacks at SS 137 ps and 296 ps. A ``cfg_clk`` that arrives early spends the
  first, a late one the second. The chip must keep the arrival of ``cfg_clk``
  within 20 ps of ``core_clk`` at the pins, either way, at every corner.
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
  drops 1.64% with ideal sources at those points (r07), so the chip's grid down
  to the feed points may use the rest.
- Power at the sustained workload is 102.7 mW at TT (r07), about 147 mA from
  0.7 V. It includes 2 mW for each SRAM at full rate (24 mW for the 12), which
  is an assumption in place of a memory power model, and leaves out glitch
  power.

Scan
----

- Full scan in 16 chains of 1,909 or 1,910 flip-flops (r07), from
  ``scan_in[i]`` to ``scan_out[i]``. The chains shift with ``scan_en`` high on
  both clocks, which must then carry the same clock at 200 MHz at most.
- A chain that crosses between the two clock trees does so through a lockup
  latch (3 in all). The scan flops have only an inverted output, so each chain
  inverts at every stage. The shift simulation of the flow's own checks
  predicts every ``scan_out`` bit from the traced chains.
- ``scan_en`` is low in functional operation. It also enables every clock gate,
  so the block must not run functionally with ``scan_en`` high.

Timing budgets
--------------

The block meets these budgets against the mean clock arrival at its port
registers, with 27 ps of setup and 8 ps of hold uncertainty, 5% OCV and 10%
on the SRAM's delays. Each input is driven by ``BUFx4_ASAP7_75t_L`` and each
output loaded with 5 fF.

=================================  ===========  ============  ==============
interface                          clock        input delay   output delay
=================================  ===========  ============  ==============
stream ports and ``result_tready``  ``core_clk`` 360 ps max    410 ps max
``csr_*``                          ``cfg_clk``  900 ps max    900 ps max
``scan_in``, ``scan_out``          ``core_clk`` 360 ps max    410 ps max
=================================  ===========  ============  ==============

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
the block's GDS on a removed layer. In the release run all of them pass.
