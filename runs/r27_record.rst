r27: the recorded run of release 1.5's layout
=============================================

``make signoff-run SIGNOFF_RUN_FLAGS=--record`` on the build of commit 3bb2a8e, with the own checks
run beside it on the same build. It ended in SIGNOFF PASS (28 passed, 29 minutes) and wrote the
frc rows of ``runs/signoff.csv``. The frc_eco2 rows left the file with release 1.4's
configuration.

A first recorded run at 92abfc4 (the flow of r26) also ended in SIGNOFF PASS, with setup +31.0 ps,
hold +8.8 ps and a clock skew of 108.2 ps, which sign-off's limits allow. The own clock check then
failed against the plan's 80 ps::

    FAIL core_clk_skew: 105.6 ps over 30455 flops, limit 80

The 28 latest registers were bank 2's row registers, behind ``clkbuf_6_47_0_core_clk``, a BUFx2
60 um from the leaf above it. The clock-tree stage had hung the gates of bank 1's way 1 and bank
2's way 1 memories, with 44 and 50 um of wire, on that BUFx2's net, and bank 2's way 0 on the net
below it, so the registers below came 50 ps late. Memory gates now hang only on nets of tree
cells of drive 6 or more (3bb2a8e), and the skew is 42.4 ps. The first run's csv rows were
replaced by this run's.

===============================  ====================  ====================
figure                           release 1.3 (r22)     release 1.5 (r27)
===============================  ====================  ====================
setup, func at SS                +29.9 ps              +44.3 ps
setup, shift at SS               +801.7 ps             +806.4 ps
hold at FF, both modes           +7.7 ps               +7.6 ps
power at the workload            69.7 mW               68.9 mW
static IR drop                   1.35%                 1.29%
clock skew (sign-off)            46.4 ps               48.0 ps
port-register skew               17.6 ps               20.0 ps
clock-pin slew at TT             24.2 ps               25.6 ps
core_clk skew (own check)        44.6 ps               42.4 ps
cell area with spares            18,497 um2            18,348 um2
cell area without spares         18,400 um2            18,251 um2
standard cells with spares       101,828               99,780
standard cells without spares    100,844               98,796
hold buffers                     4,562                 3,426
global-route overflow            2,139 tracks          46 tracks
wire length, routed              1.398 m               1.304 m
worst bank outside its area      68.1% (bank 4)        20.2% (bank 5)
router and DRC markers           0 and 0               0 and 0
mutants, all and control         28/30, 18/20          28/30, 18/20
coverage, lines and branches     100%, 99.6%           100%, 99.6%
bench rate and latency           1,638 and 9           1,638 and 9
===============================  ====================  ====================

The four mutant survivors are release 1.3's (the C-register gate's test pin, the window gate's
reset term, the read in every idle cycle and ``w_clear_bypass``'s reset), which ``make formal``
proves equivalent at the bank's ports; it passed on the folded sources in 57 minutes, and
``make model`` passed all its runs in 16 minutes.

Own checks on the same build: ``make flow-check`` (floorplan 10 of 10, its faults, the bank split
7 of 7 and its 11 faults), ``make checks`` 5 of 5, ``make checks-faults`` 5 of 5 (each with the
made used spare), ``make hold-count`` (3,426 of 4,571), ``make eq-final`` (EQUIVALENT in 31 s) and
``make final-random-start`` (24 of 24 runs, 26 items) passed. The views, their read-back, the
abstract's pins and the random-start fault run are in the release run r28.

Worst paths (``runs/worst_paths.py`` on this run's reports)
------------------------------------------------------------

Worst setup paths, func, SS

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - units
   * - +44.3
     - ``u_direct.port_key[23]$_SDFF_PP0_/QN``
     - ``u_bank[1].u_bank.order_count[3]$_SDFF_PP0_/D``
     - direct ingress to bank 1
   * - +45.1
     - ``consolidated_tdata[123]``
     - ``u_consolidated.port_high_before[25]$_SDFF_PP0_/D``
     - port to consolidated ingress
   * - +46.4
     - ``u_direct.port_key[23]$_SDFF_PP0_/QN``
     - ``u_bank[4].u_bank.order_count[2]$_SDFF_PP0_/D``
     - direct ingress to bank 4
   * - +46.9
     - ``u_bank[2].u_bank.window_value[0]$_DFF_P_/QN``
     - ``u_bank[2].u_bank.u_horizon.range_limit[56]$_DFF_P_/D``
     - bank 2
   * - +47.9
     - ``u_consolidated.reference_time[1]$_SDFF_PP0_/QN``
     - ``u_bank[0].u_bank.u_horizon.consolidated_range_block$_SDFF_PP0_/D``
     - consolidated ingress to bank 0

Worst hold paths, func, FF

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - units
   * - +7.6
     - ``u_bank[4].u_bank.clear_row[2]$_SDFF_PP0_/QN``
     - ``u_bank[4].u_bank.u_way1.u_ram/addr_in[2]``
     - bank 4
   * - +8.4
     - ``direct_tdata[46]``
     - ``u_direct.port_key[38]$_SDFF_PP0_/D``
     - port to direct ingress
   * - +8.7
     - ``u_bank[4].u_bank.clear_row[7]$_SDFF_PP0_/QN``
     - ``u_bank[4].u_bank.u_way1.u_ram/addr_in[7]``
     - bank 4
   * - +8.9
     - ``direct_tdata[68]``
     - ``u_direct.port_key[60]$_SDFF_PP0_/D``
     - port to direct ingress
   * - +9.0
     - ``u_bank[1].u_bank.u_results.read_pointer[0]$_SDFFE_PP0P_/QN``
     - ``u_bank[1].u_bank.u_results.read_pointer[1]$_SDFFE_PP0P_/SI``
     - bank 1

Worst setup path from cfg_clk to core_clk at SS: +202.9 ps, ``u_csr.write_strobe[0]$_DFF_P_/QN`` to ``u_csr.lead_limit[3]$_SDFF_PP0_/D``.

Worst setup path from core_clk to cfg_clk at SS: +334.5 ps, ``u_bank[3].u_bank.ready$_SDFFE_PP0P_/QN`` to ``u_csr.read_data[0]$_SDFF_PP0_/D``.

Worst hold path from cfg_clk to core_clk at FF: +15.0 ps, ``u_csr.write_commit$_SDFF_PP0_/QN`` to ``u_csr.commit_seen$_DFF_P_/D``.

Worst hold path from core_clk to cfg_clk at FF: +25.5 ps, ``u_csr.g_counter[2].count[29]$_SDFF_PP0_/QN`` to ``u_csr.read_data[29]$_SDFF_PP0_/D``.

