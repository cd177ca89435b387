Scan reorder by clock leaf
==========================

Commit 96bd955, netlist of 0d49e58, outline frozen. The flow ran from the
netlist to GDS in 2 min 21 s on 8 threads (``build/flow4``) and the whole
sign-off with ``--record`` in 35 min (``build/signoff-r4``).

In r06 most of the 22,100 hold buffers sat on scan links between neighbouring
flops on different clock leaves, where the link has no logic and the 8 ps hold
uncertainty and the early derate leave a few picoseconds. After the tree the
flow now regroups each chain's flops by leaf, within each stretch of one clock
between lockup latches; chains keep their members and lengths, and a
synchronizer pair moves as one item. The own scan check compares the chain
file written after the reorder.

==============================  ================  ================
figure                          r06 (fd42cd5)     r07 (96bd955)
==============================  ================  ================
hold endpoints at the tree      9,047             1,131
hold buffers, all stages        about 22,100      about 7,400
standard cells (no taps, fill)  119,518           103,681
cell area                       19,954 um2        18,667 um2
setup slack, func SS            +34.7 ps          +46.6 ps
hold slack, FF                  +6.1 ps           +9.9 ps
clock-pin slew at TT            55.0 ps           56.0 ps
wire length                     1,100,357 um      1,137,328 um
global-route overflow           5,509 tracks      7,622 tracks
power at the workload           102.8 mW          102.7 mW
verdict                         PASS              PASS
==============================  ================  ================

Excerpt of the run's summary::

    PASS  slack        36 of 36 items passed, 503 s
    PASS  lvs          7 of 7 items passed, 550 s
    PASS  gatesim      24 of 24 items passed, 619 s
    PASS  drc          3 of 3 items passed, 1028 s
    PASS  routing      6 of 6 items passed, 1115 s
    PASS  clocks       16 of 16 items passed, 2080 s
    SIGNOFF PASS frc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks (``make checks`` on ``build/flow4``) pass, with the shift
simulation through all 16 chains in both clock relations, and ``make
eq-final`` proved the routed netlist equal to the RTL. The longer scan wires
cost 37,000 um of wire and 2,100 more overflow tracks at global route, which
detailed routing absorbed without a marker.

Worst paths
-----------

From the run's timing tables by ``runs/worst_paths.py build/signoff-r4``. The worst
setup paths run from the ingress reference time into the banks' range flag and
from the consolidated port into its register; the worst hold paths are scan
shift links in the register block and a bank.

Worst setup paths, func, SS

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - units
   * - +46.6
     - ``u_direct.reference_time[0]$_SDFF_PP0_/QN``
     - ``u_bank[4].u_bank.u_horizon.direct_range_block$_SDFF_PP0_/D``
     - direct ingress to bank 4
   * - +51.5
     - ``u_consolidated.reference_time[0]$_SDFF_PP0_/QN``
     - ``u_bank[5].u_bank.u_horizon.consolidated_range_block$_SDFF_PP0_/D``
     - consolidated ingress to bank 5
   * - +51.7
     - ``consolidated_tdata[125]``
     - ``u_consolidated.port_high_before[16]$_SDFF_PP0_/D``
     - port to consolidated ingress
   * - +53.1
     - ``consolidated_tdata[140]``
     - ``u_consolidated.port_high_before[31]$_SDFF_PP0_/D``
     - port to consolidated ingress
   * - +53.7
     - ``u_direct.reference_time[0]$_SDFF_PP0_/QN``
     - ``u_bank[5].u_bank.u_horizon.direct_range_block$_SDFF_PP0_/D``
     - direct ingress to bank 5

Worst hold paths, func, FF

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - units
   * - +9.9
     - ``u_csr.address_held$_SDFF_PP0_/QN``
     - ``u_csr.address_ready$_SDFF_PP0_/SI``
     - registers
   * - +10.1
     - ``u_csr.read_data[7]$_SDFF_PP0_/QN``
     - ``u_csr.read_data[21]$_SDFF_PP0_/SI``
     - registers
   * - +10.1
     - ``u_csr.read_data[13]$_SDFF_PP0_/QN``
     - ``u_csr.read_data[28]$_SDFF_PP0_/SI``
     - registers
   * - +10.1
     - ``u_bank[3].u_bank.u_results.hold_record$_SDFF_PP0_/QN``
     - ``u_bank[3].u_bank.c_tag[21]$_DFF_P_/SI``
     - bank 3
   * - +10.1
     - ``u_csr.read_data[0]$_SDFF_PP0_/QN``
     - ``u_csr.read_data[5]$_SDFF_PP0_/SI``
     - registers

