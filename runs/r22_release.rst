r22: release 1.3
================

Commit 789057e. ``make signoff SIGNOFF_RUN_FLAGS=--release`` ran from a clean checkout with an
empty build folder, on 4 threads for each tool, and took 67 minutes. Every step passed (18 of 18). The sign-off
run with ``--release`` ended in SIGNOFF PASS with no open item, and its record check passed on all
17 figures against the figures that r20 wrote to ``runs/signoff.csv``, within the record's band of
2% (of the period for a slack). CI passed 13 of 13 in 15 minutes in a fresh clone of the same commit with an
empty HOME.

After the release run, ``signoff run signoff/frc.toml --record`` on the same build (25 minutes)
ended in SIGNOFF PASS with 28 passed and renewed ``runs/signoff.csv`` with r22's figures, so the
record now holds the released layout rather than r20's.

Steps of ``make signoff``::

    platform synth eq gds gds-check eq-final flow-check route-gate hold-count
    checks checks-faults bench-random-start final-random-start final-random-start-fault
    signoff-run views-check views-faults lef-pins
    18 passed, 0 failed

Excerpt of the run's summary::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 66 s
    PASS  coverage     3 of 3 items passed, 143 s
    PASS  mutants      2 of 2 items passed, 280 s
    PASS  equiv        6 of 6 items passed, 280 s
    PASS  slack        36 of 36 items passed, 372 s
    PASS  lvs          7 of 7 items passed, 400 s
    PASS  power        4 of 4 items passed, 754 s
    PASS  drc          3 of 3 items passed, 814 s
    PASS  ir           2 of 2 items passed, 911 s
    PASS  clocks       16 of 16 items passed, 1494 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout's ``final.def`` equals that of the build in which r21's cause was mended, byte for byte.
``12_finish_memory_hold.rpt`` lists one memory input under 12 ps (``u_bank[0].u_bank.u_way1.u_ram``
``wd_in[96]``, +9.55 ps on the router's extraction), which took a delay cell.

Figures
-------

==============================  ================  ================  ================
figure                          r18 (release 1.2) r20 (first 1.3)   r22 (release 1.3)
==============================  ================  ================  ================
setup slack, func SS            +38.8 ps          +33.8 ps          +29.9 ps
setup slack, shift SS           +809.5 ps         +814.3 ps         +801.7 ps
hold slack, FF (both modes)     +5.66 ps          +5.25 ps          +7.75 ps
power at the workload           69.10 mW          69.30 mW          69.68 mW
static IR drop                  1.22%             1.21%             1.35%
clock skew, sign-off            67.6 ps           76.3 ps           46.4 ps
port-register skew              29.6 ps           16.2 ps           17.6 ps
clock-pin slew at TT            26.8 ps           25.0 ps           24.2 ps
placed standard cells           99,808            102,269           101,828
  without the spares            99,808            101,285           100,844
cell area                       18,376 um2        18,520 um2        18,497 um2
  without the spares            18,376 um2        18,423 um2        18,400 um2
hold buffers                    4,171             4,533             4,562
global-route overflow           30 tracks         1,227 tracks      2,139 tracks
wire length                     1.315 m           1.373 m           1.398 m
abstract's pins against 1.2     equal             757 of 911 moved  equal
mutants, all and control        28 of 30, 18/20   28 of 30, 18/20   28 of 30, 18/20
coverage, lines and branches    100%, 99.6%       100%, 99.6%       100%, 99.6%
bench rate and latency          1,638 and 9       1,638 and 9       1,638 and 9
router and DRC markers          0 and 0           0 and 0           0 and 0
==============================  ================  ================  ================

Release 1.2's cells and area are those of release 1.1 plus the ECO's 27 cells; it had no spares.
The overflow and wire length of release 1.3 are discussed in r19; in r22 bank 4 has 1,451
registers in bank 5's strip and 1,287 in its own, and the overflow sits over the south pair of
memories (x 175 to 200 um).

The own checks on the release build: ``make flow-check`` 10 of 10 and 18 faults caught; ``make
checks`` 5 of 5 (scan: 16 chains of 1,909 to 1,910 flops, 41 spare flops left out; clocks:
``core_clk`` skew 44.6 ps; spares as below) and ``make checks-faults`` 5 of 5; the random-start runs
26 of 26 and their fault run 5 of 5; ``make hold-count`` 4,562 against 4,571; ``make eq-final``
EQUIVALENT.

Spare check on the release layout::

    PASS islands: 41 islands in 9 regions, each exactly {INVx2 2 BUFx4 1 NAND2x1 2 NOR2x1 4 AND4x1 1
         AND5x1 1 OR4x1 1 AO21x1 4 OA21x2 1 AO22x1 1 XOR2x1 1 SDFHx1 1} with ties, 984 spare cells all FIXED
    PASS reach: 100844 cells each within 40.0 um of every kind in their own region, worst 33.0 um
    PASS area: spares 96.84 um2 over 18400.06 um2 of standard cells without spares, taps and fill,
         0.526%, limit 3%
    PASS ties: 2173 spare inputs on 164 tie nets, which reach spare inputs only
    PASS outputs: 820 spare outputs drive nothing
    INFO near_counters_release_1_2: needed AND4 1 (have 3 from AND4x1), NOR2 12 (have 12 from NOR2x1),
         AO21 10 (have 12 from AO21x1), INV 2 (have 6 from INVx2), AND5 1 (have 3 from AND5x1),
         OR2 1 (have 3 from OR4x1); none short

.. image:: r22_spares.png
   :width: 600

The islands in green over the routed block with the wires hidden (``make spare-picture``).

Views
-----

``make views-check`` read every view back: the abstract's 911 pins, size and obstructions pass; the
models' 30 group rows lie within 30 ps of the flat figures, with 148 single-port checks beyond it
(the 37 ``csr_*`` outputs at SS, on the pessimistic side); and the netlist, SPEF and each corner's
SDC give sign-off's slacks exactly (+29.88 ps setup at SS, +7.75 ps hold at FF, +801.72 ps in
shift). ``make views-faults`` caught all five edited copies, and ``make lef-pins`` found none of
the 911 pins different from release 1.2's table and caught its three faults.

Worst paths
-----------

Worst setup paths, func, SS

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - units
   * - +29.9
     - ``u_bank[0].u_bank.u_way1.u_ram/rd_out[23]``
     - ``u_bank[0].u_bank.c_read_hit[1]$_DFF_P_/D``
     - bank 0
   * - +32.1
     - ``direct_tdata[144]``
     - ``u_direct.port_high_before[27]$_SDFF_PP0_/D``
     - port to direct ingress
   * - +35.8
     - ``u_direct.reference_time[2]$_SDFF_PP0_/QN``
     - ``u_bank[0].u_bank.u_horizon.direct_range_block$_SDFF_PP0_/D``
     - direct ingress to bank 0
   * - +36.1
     - ``direct_tdata[144]``
     - ``u_direct.port_high_before[33]$_SDFF_PP0_/D``
     - port to direct ingress
   * - +39.1
     - ``direct_tdata[144]``
     - ``u_direct.port_high_before[25]$_SDFF_PP0_/D``
     - port to direct ingress

Worst hold paths, func, FF

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - units
   * - +7.7
     - ``u_bank[2].u_bank.u_results.age_entry[0][76]$_DFF_P_/QN``
     - ``u_bank[2].u_bank.u_results.age_entry[1][76]$_DFF_P_/SI``
     - bank 2
   * - +7.8
     - ``u_bank[5].u_bank.u_consolidated_queue.g_entry[2].value[103]$_DFF_P_/QN``
     - ``u_bank[5].u_bank.u_consolidated_queue.g_entry[2].value[157]$_DFF_P_/SI``
     - bank 5
   * - +8.3
     - ``u_bank[1].u_bank.u_consolidated_queue.g_entry[0].value[49]$_DFF_P_/QN``
     - ``u_bank[1].u_bank.u_consolidated_queue.g_entry[0].value[42]$_DFF_P_/SI``
     - bank 1
   * - +8.3
     - ``u_bank[1].u_bank.u_direct_queue.g_entry[0].value[20]$_DFF_P_/QN``
     - ``u_bank[1].u_bank.u_direct_queue.g_entry[0].value[19]$_DFF_P_/SI``
     - bank 1
   * - +8.4
     - ``u_bank[2].u_bank.u_horizon.effective_step[23]$_DFF_P_/QN``
     - ``u_bank[2].u_bank.u_horizon.effective_step[22]$_DFF_P_/SI``
     - bank 2

Worst setup path from cfg_clk to core_clk at SS: +194.1 ps, ``u_csr.write_strobe[0]$_DFF_P_/QN`` to ``u_csr.lead_limit[5]$_SDFF_PP0_/D``.

Worst setup path from core_clk to cfg_clk at SS: +225.2 ps, ``u_bank[4].u_bank.ready$_SDFFE_PP0P_/QN`` to ``u_csr.read_data[0]$_SDFF_PP0_/D``.

Worst hold path from cfg_clk to core_clk at FF: +15.2 ps, ``scan_lockup_2_0/Q`` to ``u_csr.g_counter[8].count[30]$_SDFF_PP0_/SI``.

Worst hold path from core_clk to cfg_clk at FF: +32.2 ps, ``u_csr.g_counter[4].count[4]$_SDFF_PP0_/QN`` to ``u_csr.read_data[4]$_SDFF_PP0_/D``.



Not run here: ``make model`` and ``make formal``, which lie outside the sign-off. Both passed on the
RTL of release 1.3 (``make formal`` in 54 minutes, ``make model`` in 18, all 15 runs).
