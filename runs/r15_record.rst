Recorded run of release 1.1
===========================

Commit 040df5f. ``make signoff SIGNOFF_RUN_FLAGS=--record`` ran from a clean
checkout with an empty build folder, on 4 threads a tool, and took 53
minutes. Every step passed (15 of 15) and the sign-off ended in SIGNOFF
PASS. The run wrote ``runs/signoff.csv`` (15 figures), which 8170a26 keeps.

Steps of ``make signoff``::

    platform synth eq gds gds-check eq-final flow-check route-gate hold-count
    checks checks-faults bench-random-start signoff-run views-check views-faults
    15 passed, 0 failed

Excerpt of the run's summary::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed, 484 s
    PASS  power        4 of 4 items passed, 1016 s
    PASS  clocks       16 of 16 items passed, 1829 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS frc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power
-----

Sign-off's per-instance power at the workload (TT), split by
``runs/power_table.py``. Release 1.0 is r10 (r10_power.rst).

=============================  ==============  ==============  ==============  ==============
group                          r10 instances   r10 mW          r15 instances   r15 mW
=============================  ==============  ==============  ==============  ==============
memories                       12              62.551          12              45.084
flip-flops                     30,534          21.316          30,546          10.005
clock tree buffers and gates   2,985           9.280           3,623           6.097
logic                          51,260          7.152           51,034          4.087
repair buffers                 7,878           3.587           8,436           3.319
hold buffers                   9,142           0.807           4,171           0.364
scan enable and chain buffers  1,371           0.011           1,374           0.009
port buffers                   596             0.225           596             0.138
total                                          104.930                         69.103
=============================  ==============  ==============  ==============  ==============

By kind, r15 has 33.223 mW internal (r10 63.315), 10.120 mW switching
(15.844), 1.760 mW leakage (1.770) and the 24.000 mW that the limits assign
to the memories. The memories' internal power fell from 35.636 to 19.028 mW
with their clocks gated.

==========  ==============  ==============  ==============  ==============
flip-flops  r10 count       r10 mW          r15 count       r15 mW
==========  ==============  ==============  ==============  ==============
gated       20,771          4.484           29,459          8.411
ungated     9,763           16.832          1,087           1.594
==========  ==============  ==============  ==============  ==============

The register groups that the gating aimed at (the six banks together):

========================  ======  =========  =========
register group            flops   r10 mW     r15 mW
========================  ======  =========  =========
``c_read``                1,536   2.958      1.039
``w_old``                 1,536   2.947      1.033
``p_data``                1,536   2.912      0.596
``m_key``                 480     0.852      0.322
``w_key``                 480     0.824      0.312
``c_key``                 480     0.776      0.249
``range_limit``           342     0.484      0.003
``effective_step``        342     0.465      0.006
merge ``out_data``        176     0.292      0.244
========================  ======  =========  =========

The merge's output still loads on most cycles, because the result port is
busy at the workload. The horizon candidates and H were not gated and stay
at about 0.47 mW each.

Hold buffers and cells
----------------------

=================================  ==========  ==========
class (``runs/hold_classes.py``)   r10         r15
=================================  ==========  ==========
scan link, one leaf                4           0
scan link, across leaves           2,987       246
functional                         5,665       3,780
port                               429         142
other                              57          3
all                                9,142       4,171
=================================  ==========  ==========

Of r15's 4,171, 794 are the kit's HB cells. The functional ones are
2,190 on logic into register data, 653 on memory inputs, 526 between
registers and 397 behind a register.

==============================  ==============  ==============
figure                          r10 (4b89a6b)   r15 (040df5f)
==============================  ==============  ==============
power at the workload           104.9 mW        69.1 mW
cell area                       18,657 um2      18,373 um2
placed standard cells           103,767         99,781
hold buffers                    9,142           4,171
setup slack, func SS            +38.0 ps        +39.1 ps
setup slack, shift SS           +830.7 ps       +809.5 ps
hold slack, FF                  +9.9 ps         +5.7 ps
clock skew, sign-off            37.7 ps         67.6 ps
port-register skew              13.9 ps         29.6 ps
clock-pin slew at TT            50.2 ps         26.8 ps
static IR drop                  2.05%           1.22%
global-route overflow           24 tracks       30 tracks
mutants, all and control        29/30, 19/20    27/30, 18/20
coverage, lines and branches    100%, 99.6%     100%, 99.6%
bench rate and latency          1,638 and 9     1,638 and 9
==============================  ==============  ==============

The clock skew and port-register skew grew with the gated trees and stay
inside their limits of 80 and 45 ps. The views were rebuilt and read back:
the slacks of the netlist, SPEF and written SDC equal sign-off's in all four
checks (+39.09, +5.66, +809.51 and +5.66 ps), within the 1 ps tolerance.

Worst paths
-----------

Worst setup paths, func, SS

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - units
   * - +39.1
     - ``direct_tdata[123]``
     - ``u_direct.port_high_before[36]$_SDFF_PP0_/D``
     - port to direct ingress
   * - +39.2
     - ``u_bank[2].u_bank.u_way1.u_ram/rd_out[23]``
     - ``u_bank[2].u_bank.c_read_hit[1]$_DFF_P_/D``
     - bank 2
   * - +39.8
     - ``u_bank[1].u_bank.u_way1.u_ram/rd_out[24]``
     - ``u_bank[1].u_bank.c_read_hit[1]$_DFF_P_/D``
     - bank 1
   * - +40.1
     - ``u_bank[1].u_bank.u_way0.u_ram/rd_out[1]``
     - ``u_bank[1].u_bank.c_older[2]$_DFF_P_/D``
     - bank 1
   * - +42.4
     - ``u_bank[1].u_bank.u_horizon.range_limit[1]$_DFF_P_/QN``
     - ``u_bank[1].u_bank.u_horizon.direct_range_block$_SDFF_PP0_/D``
     - bank 1

Worst hold paths, func, FF

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - units
   * - +5.7
     - ``u_bank[5].u_bank.u_results.g_record[1].value[109]$_DFF_P_/QN``
     - ``u_bank[5].u_bank.u_results.g_record[1].value[102]$_DFF_P_/SI``
     - bank 5
   * - +5.9
     - ``u_bank[2].u_bank.u_consolidated_queue.g_entry[1].value_time[2]$_DFF_P_/QN``
     - ``u_bank[2].u_bank.u_consolidated_queue.g_entry[1].value_time[6]$_DFF_P_/SI``
     - bank 2
   * - +6.4
     - ``u_merge.g_input[5].spare_data[116]$_DFF_P_/QN``
     - ``u_merge.g_input[5].spare_data[128]$_DFF_P_/SI``
     - merge
   * - +6.8
     - ``u_merge.g_input[3].spare_data[3]$_DFF_P_/QN``
     - ``u_merge.g_input[3].spare_data[4]$_DFF_P_/SI``
     - merge
   * - +7.0
     - ``u_bank[0].u_bank.u_results.g_record[0].value[4]$_DFF_P_/QN``
     - ``u_bank[0].u_bank.u_results.g_record[0].value[20]$_DFF_P_/SI``
     - bank 0

Worst setup path from cfg_clk to core_clk at SS: +238.1 ps, ``u_csr.write_strobe[0]$_DFF_P_/QN`` to ``u_csr.lead_limit[14]$_SDFF_PP0_/D``.

Worst setup path from core_clk to cfg_clk at SS: +261.3 ps, ``u_bank[1].u_bank.ready$_SDFFE_PP0P_/QN`` to ``u_csr.read_data[0]$_SDFF_PP0_/D``.

Worst hold path from cfg_clk to core_clk at FF: +12.9 ps, ``u_csr.write_data[3]$_DFF_P_/QN`` to ``u_csr.lead_limit[3]$_SDFF_PP0_/D``.

Worst hold path from core_clk to cfg_clk at FF: +20.3 ps, ``u_csr.g_counter[4].count[4]$_SDFF_PP0_/QN`` to ``u_csr.read_data[4]$_SDFF_PP0_/D``.



Not run here: ``make model`` and ``make formal`` (``make formal`` passed on
the RTL of e7f55d4 in its own run).
