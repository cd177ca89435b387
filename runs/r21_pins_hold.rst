r21: frozen pins, and a hold miss into a memory
===============================================

Commit d9710e7 freezes the pins to release 1.2's abstract (r20 found 757 of 911 pins moved). The
flow was rebuilt (3 minutes), which changed the placement, and ``signoff run signoff/frc.toml
--record`` on it ended in SIGNOFF FAIL on one goal::

    PASS  slack        36 of 36 items passed, 394 s
    PASS  clocks       16 of 16 items passed, 1483 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail hold_slack_ns: 0.002316 (at least 0.005)
    SIGNOFF FAIL frc (not signed off): 27 passed; failed: goals; ...

The figures it wrote to ``runs/signoff.csv`` were not kept, so the file still holds r20's.

Cause
-----

Hold at FF is +2.3 ps on one path, and every other end has +7.7 ps or more::

    Startpoint: u_bank[0].u_bank.w_key[51]$_DFF_P_
    Endpoint:   u_bank[0].u_bank.u_way1.u_ram (wd_in[96])
      0.1831  w_key[51]/CLK
      0.2299  w_key[51]/QN   (SDFHx1)
      0.2672  _085777_/Y     (NOR2x2, 19.5 fF)
      0.2744  u_ram/wd_in[96]              data arrival
      0.2207  u_ram/clk, through its own clock gate
      0.0500  library hold time (typical view, derated)
      0.0023  slack

The router's extraction after the routed repair gave the same pin +9.7 ps, so its repair, which
aims at +5 ps, left it alone. Of the 1,668 memory inputs, this was the only one under 10 ps on the
router's extraction, and sign-off read it 7.4 ps lower. The memory has a typical timing view only,
derated 10% either way, and its clock comes through its own gate hung on the tree by measured delay,
so both ends of the check rest on estimates that the router and sign-off extract differently.

Fix
---

The routed stage now puts a delay cell (HB1xp67) in front of every memory input whose hold slack
on the router's extraction is under 12 ps, and places and routes it with every other cell locked
(789057e). On this layout that is one cell, on ``wd_in[96]``. ``signoff run --only slack`` on the
result read hold +7.7 ps at FF in both modes and setup +29.9 ps at SS, with 4,562 hold buffers
against the budget of 4,571. The router closed the change with 0 markers.

Figures of r21 (before the delay cell) against r20
--------------------------------------------------

==============================  ================  ================
figure                          r20 (placer pins) r21 (frozen pins)
==============================  ================  ================
setup slack, func SS            +33.8 ps          +29.9 ps
hold slack, FF                  +5.25 ps          +2.32 ps
power at the workload           69.30 mW          69.68 mW
static IR drop                  1.21%             1.35%
clock skew, sign-off            76.3 ps           46.4 ps
port-register skew              16.2 ps           17.6 ps
clock-pin slew at TT            25.0 ps           24.2 ps
placed standard cells           102,269           101,827
cell area                       18,520 um2        18,497 um2
hold buffers                    4,533             4,561
global-route overflow           1,227 tracks      2,139 tracks
wire length                     1.373 m           1.398 m
==============================  ================  ================
