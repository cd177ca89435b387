r20: release 1.3, recorded
==========================

``signoff run signoff/frc.toml --record`` at f3c7491, on the layout that ``make gds`` had built from
the spare-cell flow (the same ``final.def`` byte for byte as r19's), ended in SIGNOFF PASS with 28
passed, and wrote the 15 ``frc`` figures of ``runs/signoff.csv`` (commit 3bbde3f). It took 31
minutes. The own checks and their faults, the random-start runs on the routed netlist,
``make eq-final``, the views' read-back and the abstract's pins ran on the same build.

Two checks on its build failed after the sign-off run, so its layout is not release 1.3's:

- ``make lef-pins``: 757 of the abstract's 911 pins differed from release 1.2's. The pin placer
  orders the pins inside each span by the netlist, and the folded netlist gave another order. The
  pin stage now places every signal pin from the table of release 1.2's pins (d9710e7), and the
  recorded run was made again (r21).
- ``make views-check``: the hold slack at FF read back +0.67 ps against sign-off's +5.24 ps in
  both modes. The worst hold path is now a port path (``scan_in[15]`` into a scan flop's SI in
  func), and the written SDC's budget reference, picked at SS, sat 4.6 ps off the mean arrival at
  FF, where sign-off picks its own. The views now hold one SDC for each mode and corner
  (f92c3b1), and on this build they read back +5.25 ps against +5.24 ps.

The own checks, the random-start runs and ``make eq-final`` passed, as listed below.

Excerpt of the run's summary::

    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed, 524 s
    PASS  slack        36 of 36 items passed, 571 s
    PASS  mutants      2 of 2 items passed, 688 s
    PASS  power        4 of 4 items passed, 978 s
    PASS  drc          3 of 3 items passed, 1011 s
    PASS  ir           2 of 2 items passed, 1136 s
    PASS  clocks       16 of 16 items passed
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS frc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures equal r19's in every digit: setup +33.8 ps at SS (func), +814.3 ps (shift), hold +5.25
ps at FF, 69.30 mW, IR drop 1.21%, clock skew 76.3 ps, port-register skew 16.2 ps, clock-pin slew
25.0 ps, 102,269 placed cells and 18,520 um2 with the spares. The four surviving mutants are those
of release 1.2 (9, 13, 101 and 108), which ``make formal`` proves equivalent at the bank's ports.

Own checks on the same build
----------------------------

- ``make checks``: 5 of 5, and ``make checks-faults``: 5 of 5. Scan: 16 chains of 1,909 to 1,910
  flops, 41 spare flops left out, both shift simulations with 0 wrong bits. Reset: 0 unknown
  samples. Clocks: ``core_clk`` skew 67.4 ps, insertion at most 371.5 ps, 588 port registers within
  5.6 ps of the mean. Spares: as in r19.
- ``make flow-check``: 10 of 10, and 18 of 18 faults caught.
- ``make final-random-start``: 24 runs from 8 start states pass (26 of 26 items), and
  ``make final-random-start-fault``: 5 of 5, the reset cut failing all 8 runs.
- ``make hold-count``: 4,533 hold buffers against a budget of 4,571.
- ``make eq-final``: EQUIVALENT.

Cells of the routed layout (``runs/cell_count.py``; the 41 flops of ``top`` and 943 of the logic
cells are the spares and their ties)::

    flip-flop                         30,587
    clock gate                           267
    logic                             51,893
    hold buffer                        4,533
    clock tree buffer                  3,406
    scan enable and chain buffer       1,374
    port buffer                          596
    timing repair                      9,612
    standard cells                   102,269
    placed instances                 110,275

Worst paths
-----------

Worst setup paths, func, SS

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - units
   * - +33.8
     - ``u_bank[5].u_bank.u_way1.u_ram/rd_out[23]``
     - ``u_bank[5].u_bank.c_read_hit[1]$_DFF_P_/D``
     - bank 5
   * - +35.6
     - ``u_bank[1].u_bank.u_way0.u_ram/rd_out[24]``
     - ``u_bank[1].u_bank.c_read_hit[0]$_DFF_P_/D``
     - bank 1
   * - +35.9
     - ``u_bank[5].u_bank.u_way1.u_ram/rd_out[23]``
     - ``u_bank[5].u_bank.c_older[0]$_DFF_P_/D``
     - bank 5
   * - +37.7
     - ``u_bank[5].u_bank.u_way1.u_ram/rd_out[22]``
     - ``u_bank[5].u_bank.c_older[4]$_DFF_P_/D``
     - bank 5
   * - +38.1
     - ``u_bank[2].u_bank.u_way1.u_ram/rd_out[23]``
     - ``u_bank[2].u_bank.c_read_hit[1]$_DFF_P_/D``
     - bank 2

Worst hold paths, func, FF

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - units
   * - +5.2
     - ``scan_in[15]``
     - ``u_bank[1].u_bank.u_results.age_entry[0][15]$_DFF_P_/SI``
     - port to bank 1
   * - +7.9
     - ``direct_tdata[61]``
     - ``u_direct.port_key[53]$_SDFF_PP0_/D``
     - port to direct ingress
   * - +8.2
     - ``direct_tdata[116]``
     - ``u_direct.port_event_time[13]$_SDFF_PP0_/D``
     - port to direct ingress
   * - +8.2
     - ``u_bank[0].u_bank.u_direct_queue.g_entry[2].value_time[2]$_DFF_P_/QN``
     - ``u_bank[0].u_bank.u_direct_queue.g_entry[2].value_time[1]$_DFF_P_/SI``
     - bank 0
   * - +8.4
     - ``u_merge.g_input[3].spare_data[26]$_DFF_P_/QN``
     - ``u_merge.g_input[3].spare_data[123]$_DFF_P_/SI``
     - merge

Worst setup path from cfg_clk to core_clk at SS: +205.1 ps, ``u_csr.write_strobe[0]$_DFF_P_/QN`` to ``u_csr.lead_limit[3]$_SDFF_PP0_/D``.

Worst setup path from core_clk to cfg_clk at SS: +246.8 ps, ``u_bank[5].u_bank.ready$_SDFFE_PP0P_/QN`` to ``u_csr.read_data[0]$_SDFF_PP0_/D``.

Worst hold path from cfg_clk to core_clk at FF: +15.7 ps, ``u_csr.write_commit$_SDFF_PP0_/QN`` to ``u_csr.commit_seen$_DFF_P_/D``.

Worst hold path from core_clk to cfg_clk at FF: +22.2 ps, ``u_csr.g_counter[0].count[21]$_SDFF_PP0_/QN`` to ``u_csr.read_data[21]$_SDFF_PP0_/D``.

