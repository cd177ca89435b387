r23: release 1.4 ECO, recorded
==============================

Commit 8b110ac, with the recorded figures committed at c0652a6. The build had rebuilt release 1.3's
flow to the same ``final.def`` byte for byte as the release build of r22. ``make eco`` then ran
``eco/eco2.tcl`` on that ``final.odb`` in about two minutes, and ``signoff run
signoff/frc_eco2.toml --record`` ended in SIGNOFF PASS, 29 passed and 5 not applicable, in 37
minutes. The ECO's own steps (``make eco eco-gds-check eco-eq-final eco-flow-check eco-route-gate
eco-hold-count eco-checks eco-checks-faults eco-bench eco-model-tests eco-bench-random-start
eco-bench-random-start-fault``) all passed on the same build.

What the ECO did
----------------

The script took 21 spares from the two west-strip islands nearest the register block and changed the
pins of 57 nets, eight spare tie nets among them. No cell was added, removed, moved or resized.

======================================  =====  ==================================================
use                                     count  spares
======================================  =====  ==================================================
FREEZE flop, clocked by CONTROL's gate  1      ``spare_west_0_SDFHx1_0``
FREEZE for the counter gates            1      ``spare_west_0_INVx2_1``
FREEZE's D: write select, core reset    2      ``spare_west_0_AO22x1_0``, ``spare_west_0_NOR2x1_0``
FREEZE's SE, two loads of scan_en_0_6   1      ``spare_west_0_BUFx4_0``
counter events 0, 1, 5 to 9             7      five AO21x1 (four in ``spare_west_1``), two OR4x1
counter enables 2 to 4                  6      three NOR2x1 on the clears, three AO21x1
read bit 2, CONTROL's term              1      ``spare_west_0_OA21x2_0``
read bit 9, INFO's term                 2      ``spare_west_0_INVx2_0``, ``spare_west_0_NAND2x1_1``
======================================  =====  ==================================================

Read bit 8's INFO input of its AND5 (``_108091_`` pin E) was joined to pin A of the same gate, so
the shared INFO select (``_055112_``, seven loads) keeps its net. FREEZE went into chain 2 after
``u_csr.consolidated_enable``. ``u_bank[5].u_bank.m_high[21]``, the second last flop of chain 2,
moved to the head of chain 6, 4.2 um from the chain's end on the same clock net. The last flop's QN
net has a wire on M6, and the script changes no net that has one. Chains 2, 3 and 6 now hold 1,910
flops and the other 13 hold 1,909.

Three counters (MATCHES, GAPS_EXPIRED, GAPS_EVICTED) have event nets that come from the merge at
the east edge on M6 and M7, so they were gated at their clock gate's enable. Read bit 9's gate input
has a wire on M6, so its INFO term went behind the gate (doc/plan.rst, Release 1.4, As built).

.. image:: r23_eco_spares.png
   :width: 450

The west strip from x 0 to 75 um and y 0 to 70 um, with the changed nets highlighted over the
placement and every other wire hidden (``make eco-picture``). The two islands used lie at y 22 and
61 um. The long net to the east is a copy of the core reset that took FREEZE's NOR2 as a load, and
the one at the bottom is chain 2's and chain 6's re-stitch at x 70 um.

The router's own figures after the ECO (``eco.rpt``, ``eco_timing.rpt``): 0 overflow, 0 markers,
0 wiring faults and 0 antenna faults; setup +24.6 ps and hold +9.1 ps over the whole block, as for
release 1.3. The worst paths through the used spares::

    setup, SS  core reset copy -> counter 3's clock gate enable           +198.5 ps
    setup, SS  u_csr.lead_limit[9] -> read_data[9] (INFO term)            +440.5 ps
    hold, FF   u_csr.write_strobe[0] (cfg_clk) -> FREEZE's D              +12.0 ps
    hold, FF   m_high[20] -> m_time[6] SI (re-stitched chain 2)           +24.3 ps
    hold, FF   m_high[21] -> m_high[22] SI (chain 6's old head)           +23.3 ps
    hold, FF   FREEZE's QN -> u_csr.window[13] SI (chain 2)               +35.1 ps
    hold, FF   counter 2 count[9] -> read_data[9]                         +51.5 ps

No path needed a hold mend. The control register's clock (``eco_clock.rpt``, the router's
extraction before and after)::

    before  _032349_: 2 loads, 1.21 fF; CONTROL bits 1:0 late 370.5 ps, early 191.3 ps, slew 16.8 ps
    after   _032349_: 3 loads, 3.18 fF; CONTROL bits 1:0 late 381.0 ps, early 195.6 ps, slew 39.2 ps
            FREEZE's clock pin late 381.5 ps, early 196.0 ps

Release 1.3's plan had estimated about 1 fF and well under 1 ps for a spare flop on a leaf. The
spare lies 10 um from the gate, and its wire more than doubles the load of the ICGx1.

Sign-off
--------

The frozen check against release 1.3's ``final.def``::

    PASS  frozen       11 of 11 items passed, 325 s
    ports, pins, pin_order, outline, base_layers, clock_tree: 0 changes each
    layer/M6, layer/M7, layer/V5, layer/V6: 0 changes each
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 58

58 nets were routed again: the 57 whose pins changed, and ``net18242``, the output of the hold buffer in front of
read bit 9's register, whose input the new NAND2 now drives.

Excerpt of the run's summary::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 68 s
    PASS  size         2 of 2 items passed, 69 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  bench        16 of 16 items passed, 126 s
    PASS  design       14 of 14 items passed, 202 s
    PASS  coverage     3 of 3 items passed, 288 s
    PASS  frozen       11 of 11 items passed, 325 s
    PASS  macros       7 of 7 items passed, 336 s
    PASS  crossings    3 of 3 items passed, 413 s
    PASS  lvs          7 of 7 items passed, 464 s
    PASS  electrical   13 of 13 items passed, 604 s
    PASS  parasitics   3 of 3 items passed, 606 s
    PASS  slack        36 of 36 items passed, 612 s
    PASS  corners      11 of 11 items passed, 612 s
    PASS  equiv        6 of 6 items passed, 725 s
    PASS  power        4 of 4 items passed, 996 s
    PASS  ir           2 of 2 items passed, 1481 s
    PASS  rtl          7 of 7 items passed, 1609 s
    PASS  routing      6 of 6 items passed, 1663 s
    PASS  gatesim      24 of 24 items passed, 1711 s
    PASS  exceptions   3 of 3 items passed, 1821 s
    PASS  constrained  19 of 19 items passed, 1822 s
    PASS  clocks       16 of 16 items passed, 1822 s
    PASS  sdc          21 of 21 items passed, 1822 s
    PASS  drc          3 of 3 items passed, 2117 s
    PASS  mutants      2 of 2 items passed, 2217 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS frc_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Before and after
----------------

==============================  ====================  ====================
figure                          r22 (release 1.3)     r23 (ECO, release 1.4)
==============================  ====================  ====================
setup slack, func SS            +29.9 ps              +29.9 ps
setup slack, shift SS           +801.7 ps             +801.7 ps
hold slack, FF (both modes)     +7.75 ps              +7.75 ps
power at the workload           69.68 mW              69.68 mW
static IR drop                  1.35%                 1.35%
clock skew, sign-off            46.4 ps               46.4 ps
port-register skew              17.6 ps               17.6 ps
clock-pin slew at TT            24.2 ps               24.5 ps
placed standard cells           101,828               101,828
cell area                       18,497 um2            18,497 um2
hold buffers                    4,562                 4,562
wire length                     1.398 m               1.398 m
spares used                     0 of 984              21 of 984
mutants, all and control        28 of 30, 18 of 20    28 of 30, 18 of 20
coverage, lines and branches    100%, 99.6%           100%, 99.6%
bench rate and latency          1,638 and 9           1,638 and 9
router and DRC markers          0 and 0               0 and 0
==============================  ====================  ====================

The worst setup and hold paths of the block are release 1.3's and do not pass the ECO's cells, so the
figures equal r22's. The clock-pin slew rose by 0.3 ps, the slew at the control register's three
clock pins. The four mutant survivors are release 1.3's, in logic that the ECO does not touch, with
the proofs in formal/README.rst (not run again for release 1.4).

Own checks on the ECO's layout
------------------------------

``make eco-checks`` 5 of 5 and ``make eco-checks-faults`` 5 of 5, with the ECO's chain file and
list of used spares: the shift simulation through all 16 chains, the scan trace and chain file, the
balance, the clocks and the spare check (21 listed spares each on a functional load with an input off
its tie, every other spare tied, open and FIXED). ``make eco-flow-check`` 10 of 10 and 21 faults
caught. ``make eco-hold-count`` 4,562 against 4,571. ``make eco-eq-final`` EQUIVALENT, with the FREEZE
flop under its register's name in the proof's copy. The patched bench's reset runs on the routed
netlist passed 24 of 24 from 8 start states, with the FREEZE flop drawn like every other, and the
fault run failed all 8.

Not checked here: the hold of FREEZE's D at sign-off by itself (only that the block's worst is a bank
register's), and the abstract and timing views, which the release run builds.
