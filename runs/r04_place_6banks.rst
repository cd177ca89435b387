Placement at six banks
======================

Commit 00fef17, netlist of r03. The outline came from the netlist: 16,378 um2
of cells with scan flops and 16,854 um2 of macros at 58% give a core of
291.60 x 194.40 um (58.62% after snapping to rows and tracks). With three
banks a row, each bank is 62.44 um wide, the side strips 52.1 um and the
channel between the macro rows 26.4 um.

::

    06_place_timing.rpt   wns max -120.60   tns max -1123.36
    08_repair_timing.rpt  worst slack max 40.48   wns 0.00   tns 0.00
    u_csr.g_counter[3].count[0] -> u_csr.g_counter[3].count[31]   40.48
    u_bank[4].u_bank.w_time[1] -> u_bank[4].u_bank.c_older[6]     43.39

Repair resized 16,255 cells and inserted 577 buffers. The worst paths are
the 32-bit counter carry and the bank's M-stage older-than flags, both with
about 40 ps to spare at ideal clocks. There are 98,111 instances with 9,198
taps, 3,152 of them SLVT cells.

Global route, which this run only estimated, left 254 tracks of overflow on
254 gcell edges, all inside the adjusted capacity. The tightest spot is in
the channel at (194, 110) um at 103%. M6 is 40.8% used and M4 34.3%. A
placement density of 0.5 (838 tracks) and of 0.7 (553) were both worse, and
a soft blockage over the channel broke the taps under it.

Not run: the clock tree, hold, detailed routing and sign-off timing. Those
come with the first full pass. The channel overflow must be gone before
detailed routing; the narrower channel of the six-bank floorplan (26.4 um
against the 36 um planned for eight banks) is its likely cause.
