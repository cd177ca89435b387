First full pass to GDS
======================

Commit bcb4095, netlist of 0d49e58 (85,600 cells). The flow ran from the
netlist to GDS in 3 min 43 s on 8 threads and the whole sign-off in 36 min
(run r05, ``build/signoff-r2``).

Clock trees
-----------

The first tree left ``cfg_clk`` 163 ps ahead of ``core_clk`` at SS (148
against 311 ps mean register arrival), because its 92 registers need a far
shallower tree than the 30,466 of ``core_clk``. Their crossings are timed
paths, and hold repair put 20,774 buffers on them and on the scan links. The
stage now hangs a chain of BUFx4 cells at the ``cfg_clk`` port, one at a time,
until the mean arrivals meet (six cells; 299.5 against 306.8 ps after repair).
The memories' clock pins are taken off before the tree and hung on the nearest
ungated register leaf afterwards. Trunks route on M5 to M7 under a
double-width, double-space rule.

Hold repair still adds about 22,100 buffers (377 and 18,487 at the tree, 3,249
after routing), mostly on scan links between neighbouring flops on different
leaves, where the 8 ps hold uncertainty and the 5% early derate leave a few
picoseconds. The placed instances rose from 102,000 to 130,230 with taps.

What sign-off found
-------------------

========================  =============================================  ==================
check                     r05 (first full run)                           cause, fix
========================  =============================================  ==================
crossings                 pending row matched nothing                    stitch fix worked; row removed
clocks                    36 of 30,561 clock pins over 60 ps at TT       routed leaves; clock repair
                          (91.3 ps worst)                                after the routed repair
record                    no row in runs/signoff.csv                     the next run records
slack                     setup +33.1 ps, hold +6.5 ps                   met
electrical                13 of 13                                       met
drc, lvs, routing         0 markers, 0 router violations                 met
ir                        1.64% (limit 3%)                               met
power                     102.8 mW at the workload                       figure
========================  =============================================  ==================

The run before it (``build/signoff-r1``, on cd92986) stopped on a netlist in
which an instance and a net shared the name ``cfg_clk_delay_0``; it also
showed the port buffers missing on 275 ports, 19 scan_en tree inputs over the
slew limit and one hold end 0.02 fs short, all mended in bcb4095.

Not done in this pass: a scan reorder after the tree, which would remove most
of the hold buffers.
