Hoarfrost-FRC integration notes
===============================

These notes are for the chip team that places ``frc`` four times on the
ASIC. The behaviour at the ports is in the Hoarfrost-FRC interface note, and
the structure in the Hoarfrost-FRC plan.

Block
-----

- One flat hard block, ``frc``, built with ``BANKS`` = 6 (12 instances of
  ``fakeram_256x128``).
- Outline from the current floorplan: core 291.60 x 194.40 um, die
  295.92 x 198.72 um (runs/ r04). The outline is not frozen yet and joins the
  limits at RTL freeze.
- Signals and pins use M2 to M7. Nothing of the block is drawn on M8, M9 or
  their vias, and the block needs nothing from the chip above M7 but the
  supply feed points.

Pins
----

============================================  ======  ==============================
ports                                         edge    span
============================================  ======  ==============================
``direct_*``                                  west    north half
``consolidated_*``                            west    south half
``result_*``                                  east    whole edge
``csr_*``                                     south   west strip, below the registers
``core_clk``, ``cfg_clk``, resets, ``scan_en``  south   middle bank strip
``scan_in``, ``scan_out``                     south   spread over the bank strips
============================================  ======  ==============================

Pins sit on M4 and M6 on the west and east edges and on M5 on the south
edge. Every port is registered next to its pin.

Clocks and resets
-----------------

- ``core_clk`` is 909 ps. ``cfg_clk`` must be ``core_clk`` divided by 2,
  rising with every second rising edge of ``core_clk``, and delivered with the
  same phase at the block's pin. The block times the crossings between them
  as synchronous paths, so a chip clock tree that skews ``cfg_clk`` against
  ``core_clk`` at the pins eats into those paths.
- Both resets are asynchronous at the pins and synchronized inside. Their
  minimum low times are 4 cycles of their own clock, with the clocks running.

Timing budgets
--------------

The block meets these budgets against the mean clock arrival at its port
registers, with 27 ps of setup and 8 ps of hold uncertainty and 5% OCV.

=========================  ===========  ===========
interface                  input delay  output delay
=========================  ===========  ===========
stream ports               360 ps       410 ps
``csr_*`` (to ``cfg_clk``) 900 ps       900 ps
=========================  ===========  ===========

The block expects a driver no stronger than ``BUFx4_ASAP7_75t_L`` and a load of
5 fF at each port.

Power
-----

- Supply comes only from feed points on M7: VDD at x = 20 + 40i, y = 20 + 40j
  um from the block's origin, VSS at x = 40 + 40i on the same rows. The chip
  grid must land on those points.
- The block's own straps take 14.1% of the M6 and 9.2% of the M7 tracks over
  the core (runs/ r04). The chip may route over the block on M6 and M7 in the
  tracks that are left, but the block's result buses use M6 over the macro
  rows.
- Each SRAM is taken at 2 mW at full rate for IR drop.

Scan
----

Full scan in 16 chains of 1,888 or 1,889 flip-flops (runs/ r04), shifted at
200 MHz on both clocks with ``scan_en`` high. Chains cross between the two
clocks through lockup latches.

Not yet available
-----------------

The block has been taken through placement only. The GDS, LEF abstract,
Liberty views at SS and FF, routed netlist, SPEF and the chip-level SDC come
with the first full pass through routing and sign-off. Figures above that
rest on the placed layout are estimates until then.
