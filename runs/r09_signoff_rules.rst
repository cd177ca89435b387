Event-time rules and congestion, whole sign-off
===============================================

Commit c41d74f, RTL frozen again at 966c187, outline frozen. ``make signoff
SIGNOFF_RUN_FLAGS=--record`` ran from a clean checkout with an empty build
folder, on 4 threads for each tool: synthesis, the layout flow to GDS, the
equivalence checks, the own checks with their faults, the random-start
bench, the views' read-back and fault checks, and then the whole sign-off.
It took 53 minutes, 34 of them in the sign-off command, and ended in
SIGNOFF PASS. Only the views' read-back failed among the own checks: it still
compared with the figures of r07. It now compares with the run's reports or
with ``runs/signoff.csv`` (4b89a6b), and passes on this layout with
+37.0 ps read back against +38.0 ps.

The RTL settles the event-time rules that three protocol runs of the model
broke (interface note, Event time and Acceptance). The range rule now counts
from each bank's previous effective horizon, the first time of a feed is
taken against a floor, and a restart is itself out of sequence. The netlist
lost 2,529 cells, and the rules took out the restart settling and the age
hold on the reference peak. The flow has the wider bank strips, the channel cap
and the 4 um memory keep-out of r08. Global route ends 24 tracks over the
adjusted capacity, and detailed routing closes without a marker.

==============================  ================  ================
figure                          r07 (96bd955)     r09 (c41d74f)
==============================  ================  ================
synthesized cells               85,588            83,059
placed standard cells           103,681           103,767
cell area                       18,667 um2        18,657 um2
utilization                     61.7%             61.6%
setup slack, func SS            +46.6 ps          +38.0 ps
setup slack, shift SS           +847.6 ps         +830.7 ps
hold slack, FF                  +9.9 ps           +9.9 ps
clock-pin slew at TT            56.0 ps           50.2 ps
clock skew                      49.5 ps           37.7 ps
port-register skew              13.6 ps           13.9 ps
global-route overflow           7,622 tracks      24 tracks
wire length                     1,137,328 um      1,265,470 um
static IR drop                  1.64%             2.05%
power at the workload           102.7 mW          104.9 mW
router and DRC markers          0 and 0           0 and 0
mutants, all and control        29 of 30, 20/20   29 of 30, 19/20
coverage, lines and branches    100%, 99.6%       100%, 99.6%
bench rate and latency          1,605 and 9       1,638 and 9
die area (goal 60,139 um2)      60,139 um2        60,139 um2
verdict                         PASS              PASS
==============================  ================  ================

Excerpt of the run's summary::

    PASS  mutants      2 of 2 items passed, 449 s
    PASS  slack        36 of 36 items passed, 487 s
    PASS  lvs          7 of 7 items passed, 511 s
    PASS  drc          3 of 3 items passed, 1105 s
    PASS  ir           2 of 2 items passed, 1195 s
    PASS  routing      6 of 6 items passed, 1196 s
    PASS  clocks       16 of 16 items passed, 2047 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS frc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup paths are now the feed ports' registers of the timestamp's
upper bits, and the range flag of r07 is no longer among the five. The fifth
runs from a memory's read data and rests on its typical-only timing, so it
is an estimate. The IR drop rose from 1.64% to 2.05%, under the 3% limit;
its cause was not traced. The control mutant that now survives makes the ager take its
forced slot more often, which the interface note does not bound
(tb/README.rst, Limits).

Not run here: the Murphi models (``make model``, outside the sign-off, all
runs passing at e6b4a4f) and the formal proof of the bank's survivor
(``make formal``, passing on the RTL of the freeze).

Worst paths
-----------

From the run's timing tables by ``runs/worst_paths.py``.

Worst setup paths, func, SS

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - units
   * - +38.0
     - ``direct_tdata[124]``
     - ``u_direct.port_high_before[20]$_SDFF_PP0_/D``
     - port to direct ingress
   * - +43.7
     - ``direct_tdata[137]``
     - ``u_direct.port_high_before[36]$_SDFF_PP0_/D``
     - port to direct ingress
   * - +44.9
     - ``direct_tdata[124]``
     - ``u_direct.port_high_before[19]$_SDFF_PP0_/D``
     - port to direct ingress
   * - +48.0
     - ``consolidated_tdata[133]``
     - ``u_consolidated.port_high_before[31]$_SDFF_PP0_/D``
     - port to consolidated ingress
   * - +54.6
     - ``u_bank[1].u_bank.u_way1.u_ram/rd_out[23]``
     - ``u_bank[1].u_bank.c_older[4]$_DFF_P_/D``
     - bank 1

Worst hold paths, func, FF

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - units
   * - +9.9
     - ``u_bank[0].u_bank.w_time[2]$_DFF_P_/QN``
     - ``u_bank[0].u_bank.w_time[1]$_DFF_P_/SI``
     - bank 0
   * - +10.0
     - ``u_bank[0].u_bank.u_horizon.horizon[1]$_DFF_P_/QN``
     - ``u_bank[0].u_bank.u_horizon.horizon[0]$_DFF_P_/SI``
     - bank 0
   * - +10.0
     - ``u_csr.read_data[30]$_SDFF_PP0_/QN``
     - ``u_csr.read_data[23]$_SDFF_PP0_/SI``
     - registers
   * - +10.0
     - ``u_csr.read_data[26]$_SDFF_PP0_/QN``
     - ``u_csr.read_data[11]$_SDFF_PP0_/SI``
     - registers
   * - +10.1
     - ``u_csr.read_data[11]$_SDFF_PP0_/QN``
     - ``u_csr.read_data[13]$_SDFF_PP0_/SI``
     - registers

Worst setup path from cfg_clk to core_clk at SS: +196.2 ps, ``u_csr.write_strobe[0]$_DFF_P_/QN`` to ``u_csr.lead_limit[3]$_SDFF_PP0_/D``.

Worst setup path from core_clk to cfg_clk at SS: +371.6 ps, ``u_bank[2].u_bank.ready$_SDFFE_PP0P_/QN`` to ``u_csr.read_data[0]$_SDFF_PP0_/D``.

Worst hold path from cfg_clk to core_clk at FF: +14.4 ps, ``u_csr.write_data[11]$_DFF_P_/QN`` to ``u_csr.lead_limit[11]$_SDFF_PP0_/D``.

Worst hold path from core_clk to cfg_clk at FF: +32.8 ps, ``u_csr.g_counter[5].count[6]$_SDFF_PP0_/QN`` to ``u_csr.read_data[6]$_SDFF_PP0_/D``.

