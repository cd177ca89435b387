Recorded run of G7: two input ports without a buffer
====================================================

Commit 4266aca. ``make signoff SIGNOFF_RUN_FLAGS=--record`` ran from a clean
checkout on 4 threads a tool and took 53 minutes. The sign-off ended in
SIGNOFF FAIL on one item, and ``make signoff`` counted 13 of 15 steps::

    FAIL  electrical   12 of 13 items passed, 372 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between:
            consolidated_tdata[175], consolidated_tdata[176]
    SIGNOFF FAIL frc (not signed off): 27 passed; failed: electrical

The other failed step was the views' read-back, which then ran ahead of the
sign-off run and compared the new layout with the figures of r09 in
``runs/signoff.csv`` (+33.89 against +38.00 ps of setup). It now runs after
the sign-off run, whose reports it reads.

Cause and fix
-------------

In ``07_scan_stitch.def`` the port ``consolidated_tdata[175]`` drives a
buffer, and in ``08_repair.def`` it drives pin B of ``remap14055``: setup
repair after placement rebuilt the cone behind the port and took its buffer
into it. The layout of the release-1.0 netlist kept it, and the flow's run
without area recovery showed the same remap, so the cause is the repair on
the gated netlist, not the recovery. From 040df5f on, the nets between the
signal ports and their buffers are marked dont_touch right after
``buffer_ports``, and every port meets a buffer. The change moved the
placement, which is why the tree's hold repair and the routed hold margin
changed in the same commit (r13, P2). Sign-off's electrical and slack checks
on that layout passed 13 of 13 and 36 of 36.

Figures
-------

==============================  ==============  ==============
figure                          r10 (4b89a6b)   r14 (4266aca)
==============================  ==============  ==============
power at the workload           104.9 mW        69.1 mW
cell area                       18,657 um2      18,336 um2
placed standard cells           103,767         99,682
setup slack, func SS            +38.0 ps        +33.9 ps
hold slack, FF                  +9.9 ps         +8.5 ps
static IR drop                  2.05%           1.19%
mutants, all and control        29/30, 19/20    27/30, 18/20
==============================  ==============  ==============

``runs/signoff.csv`` of this run was not kept, as the layout changed after
it.
