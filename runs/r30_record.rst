r30: the recorded sign-off of release 1.6's layout
==================================================

``make signoff-run SIGNOFF_RUN_FLAGS=--record`` ran on the build of commit 5713f8b (build B4 of r29),
and wrote the frc rows of ``runs/signoff.csv``. The bench's files were replaced by release 1.6's bench
while the run was going, so its bench, coverage, mutants and gatesim checks mixed the two benches and
failed. They ran again with release 1.6's bench as ``signoff run signoff/frc.toml --record --only
bench,coverage,mutants,gatesim`` on the same build, and passed (4 of 4), which renewed the bench's
two figures. Every other check of the whole run passed (24).

Lines of the two reports::

    PASS  slack        36 of 36 items passed
    setup/func/SS 0.030195 ns (at least 0), consolidated_tdata[123] to u_consolidated.port_high_before[19]$_SDFF_PP0_/D
    hold/func/FF 0.007029 ns (at least 0), csr_wdata[21] to u_csr.write_data[21]$_DFF_P_/D
    setup/shift/SS 0.82132 ns (at least 0), core_rst_n to u_core_sync.stage1$_DFF_P_/D
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed

=============================  ==================  ==================
figure                         release 1.5 (r27)   release 1.6 (r30)
=============================  ==================  ==================
setup, func at SS              +44.3 ps            +30.2 ps
setup, shift at SS             +806.4 ps           +821.3 ps
hold at FF, both modes         +7.6 ps             +7.0 ps
power at the workload          68.9 mW             68.9 mW
static IR drop                 1.29%               1.35%
clock skew                     48.0 ps             43.4 ps
port-register skew             20.0 ps             17.7 ps
clock-pin slew at TT           25.6 ps             25.3 ps
synthesized cells              83,100              83,748
cell area, spares included     18,348 um2          18,394 um2
wire length, routed            1.304 m             1.276 m
sustained rate (bench)         1,638 per 1,000     1,620 per 1,000
match latency (bench)          9                   9
=============================  ==================  ==================

The worst hold path no longer ends at a memory input. With the memory's check derates (55 ps of setup
and hold at ``addr_in``, ``wd_in``, ``we_in`` and ``ce_in`` in place of 50), repair put 4,240 hold
buffers into the layout (3,426 in r27), and the worst hold slack at FF is +7.0 ps on an AXI4-Lite
write data input. The worst setup path is the consolidated feed's input into the event time's upper
bits less one, at the port budget of 360 ps.
