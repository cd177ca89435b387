r17: release 1.2 ECO, recorded
===============================

Commit 2bb2903 (the recorded figures went into ``runs/signoff.csv`` at 2b415d5). The ECO
(``make eco``, ``eco/eco1.tcl``) ran on the frozen flow's ``final.odb``, which the build had just
rebuilt from release 1.1's sources to the same ``final.def`` byte for byte as release 1.1's run
r16. Then ``signoff run signoff/frc_eco1.toml --record`` ended in SIGNOFF PASS, 29 passed and 5 not
applicable, in 37 minutes.

What the ECO did
----------------

The shared clear was found as ``_033914_``, the OR of the core reset and the clear of every
counter. Its tree held 12 buffers and inverters and 347 leaf pins, and each leaf fed exactly one
counter (31 to 35 pins a counter, most of them inverted).

==================================  =====  ================================================
cells                               count  names
==================================  =====  ================================================
added: commit to COUNTER_CLEAR      1      ``eco_commit_clear_and`` (AND4x1)
added: select of bit and strobe     10     ``eco_clear_select_nor_0`` to ``_9`` (NOR2x1)
added: clear of each counter        10     ``eco_counter_clear_ao_0`` to ``_9`` (AO21x2)
added: inverted clear               2      ``eco_counter_clear_inv_0``, ``_1`` (INVx4)
added: INFO REVISION                4      ``eco_info_address_low_nor``,
                                           ``eco_info_address_high_nor`` (NOR2x1),
                                           ``eco_info_read_and`` (AND5x1),
                                           ``eco_read_data_8_or`` (OR2x2)
reused from the tree                10     eight INVx4 and INVx8 as inverted clears of
                                           counters 2 to 9, ``rebuffer9101`` (BUFx3) on the
                                           shared clear, ``rebuffer9407`` (BUFx4) on the commit
left without loads                  2      ``rebuffer9111``, ``_086428_`` (INVx1)
fill removed under new cells        35     (54 fill cells put back into the gaps)
==================================  =====  ================================================

Every new cell went within 1 um of the centre of the cells on its nets. 62 nets had their pins
changed, and the router routed 73 again (sign-off's count), with no overflow and no marker. The
router's timing after the ECO read +29.1 ps setup and +7.1 ps hold over the whole block, as for
release 1.1, and its worst paths through the new cells had +204.8 ps of setup (core reset to a
counter's clock gate) and +32.8 ps of hold (``write_data[6]`` to counter 5).

.. image:: r17_eco_cells.png
   :width: 300

The register block's corner (about x 3 to 18 um, y 3 to 44 um) with wires hidden: new cells in
green, reused cells in yellow (``make eco-picture``).

Sign-off's frozen check against release 1.1's ``final.def``::

    PASS  frozen       6 of 6 items passed, 476 s
    ports, pins, pin_order, outline, clock_tree, placement: 0 changes each
    cells_added 27, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 73

Excerpt of the run's summary::

    PASS  frozen       6 of 6 items passed, 476 s
    PASS  mutants      2 of 2 items passed, 590 s
    PASS  equiv        6 of 6 items passed, 592 s
    PASS  slack        36 of 36 items passed, 693 s
    PASS  lvs          7 of 7 items passed, 726 s
    PASS  gatesim      24 of 24 items passed, 931 s
    PASS  power        4 of 4 items passed, 1333 s
    PASS  rtl          7 of 7 items passed, 1354 s
    PASS  drc          3 of 3 items passed, 1453 s
    PASS  clocks       16 of 16 items passed, 2220 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS frc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Before and after
----------------

==============================  ================  ================
figure                          r16 (release 1.1) r17 (ECO)
==============================  ================  ================
setup slack, func SS            +39.1 ps          +38.8 ps
setup slack, shift SS           +809.5 ps         +809.5 ps
hold slack, FF (both modes)     +5.66 ps          +5.66 ps
power at the workload           69.10 mW          69.10 mW
static IR drop                  1.22%             1.22%
clock skew, sign-off            67.6 ps           67.6 ps
port-register skew              29.6 ps           29.6 ps
clock-pin slew at TT            26.8 ps           26.8 ps
placed standard cells           99,781            99,808
cell area                       18,373 um2        18,376 um2
hold buffers                    4,171             4,171
wire length                     1,314,770 um      1,315,367 um
router and DRC markers          0 and 0           0 and 0
mutants, all and control        27 of 30, 18/20   27 of 30, 18/20
coverage, lines and branches    100%, 99.6%       100%, 99.6%
bench rate and latency          1,638 and 9       1,638 and 9
==============================  ================  ================

The worst setup path is the same port path into the direct ingress in both runs
(``direct_tdata[123]`` to ``u_direct.port_high_before[36]``), 0.3 ps slower after the ECO, which
did not touch it. The cfg_clk to core_clk setup path from ``write_strobe[0]`` lost 54 ps (+238.1 to
+184.3 ps), because that flop now also drives seven of the selects. The worst hold path across the
clocks is still +12.9 ps.

Also run on the ECO's layout, in the same build: ``make eco-eq-final`` (EQUIVALENT), the route
gate, the GDS layer check, ``make eco-checks`` and ``make eco-checks-faults`` (every check passes and
every fault is caught), ``make eco-hold-count`` (4,171 within 4,571) and
``make eco-bench-random-start`` (24 runs from eight drawn start states, all pass).

Not in this run: the views' read-back and the abstract's pins (run with the release), and the
release 1.1 sign-off, which this build did not repeat (r16).
