r31: the release run of 1.6
===========================

``make signoff SIGNOFF_RUN_FLAGS=--release`` ran from a clean checkout of commit e15f793 on a machine
shared with a CI run and model runs, on 4 threads. It took 122 minutes and ended with 17 of 18 steps
passed::

    SIGNOFF PASS frc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    failed: final-random-start-fault
    17 passed, 1 failed

The layout is r30's: ``final.def`` of the release build equals, byte for byte, the one that r30 signed
off, and every figure of the sign-off equals r30's (setup +30.2 ps, hold +7.03 ps, 68.9 mW, 1.276 m,
18,394 um2, 1,620 records per 1,000 cycles, latency 9).

The failed step was the own random-start fault run, which did not start its runs::

    FAIL run: _087039_ (NOR2x1_ASAP7_75t_L) in front of u_csr.window[0]$_DFF_P_ has 0 reset inputs

The check looks for the core reset input of the gate in front of WINDOW bit 0 among the nets behind
the reset port's two synchronizer flops. Release 1.6's core logic takes its reset two registers after
the synchronizer, so the gate's reset input lay outside that set. Commit 85b0928 follows the reset
through the registers behind the synchronizer, up to four flops. The step then ran alone at 85b0928 on
r31's build, whose netlist it did not change (``final.v`` and ``final.def`` compared equal after),
and passed 10 of 10 in 680 seconds::

    INFO pin A of _087039_ (NOR2x1_ASAP7_75t_L) in front of u_csr.window[0]$_DFF_P_ tied to 1'b0
    PASS fault_reset_cut: 8 of 8 runs fail first on 'read of 04 gave ...' with bit 0 off
    PASS fault_other_failure: the cut not counted, first line ERROR edge 19: INFO read 46520206, expected 46520308

The whole release run was not repeated at 85b0928.

The views and the abstract (``make views-check``, ``views-faults``, ``lef-pins``) passed:

- the netlist, SPEF and SDC read back the four sign-off slacks exactly (+30.20 and +821.32 ps setup,
  +7.03 ps hold in both modes);
- every port group of the models lies within 30 ps of flat timing, the largest difference +19.8 ps
  (scan hold, SS); 78 single-port checks lie beyond 30 ps without failing it;
- release 1.5's open point on the FF model is gone: the scan inputs' hold reads +19.9 ps on the model
  and +23.0 ps flat, where release 1.5's ``scan_in[1]`` read -0.5 ps on the model;
- the abstract's 911 pins equal release 1.2's table, and its three faults are caught; the five faults
  of the views' read-back are caught.

Random-start runs on the routed netlist (``make final-random-start``) passed 24 of 24 from 8 start
states, and the random-start bench on the RTL passed 8 of 8. ``make eq-final`` proved the routed
netlist EQUIVALENT.
