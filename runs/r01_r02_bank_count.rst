Bank count from the first synthesis
===================================

The first full synthesis (commit b26a104, ``BANKS`` = 8, SS libraries, LVT
and SLVT) gave 108,891 cells with registers kept, 39,719 of them flip-flops.
One bank alone synthesized to about 11,650 cells, 4,393 of them flip-flops:
the two queues take 1,544, the result queue and age buffer 1,056, and the
three row registers 768. Placed with taps and repair buffers (r02), the block
came to 128,707 instances on a core of 336.96 x 224.64 um. Placed timing at
SS with ideal clocks was -86.5 ps before repair and met after it.

The plan sized the block at about 80,000 placed instances, and one sign-off
run fits this machine up to about 110,000 synthesized cells. The bank count
is the sizing parameter (6 to 8), so we set it from the count:

=====  =================  ==============================
BANKS  synthesized cells  placed instances
=====  =================  ==============================
8      108,891 (r01)      128,707 (r02)
6      81,474 (r03)       98,111 (r04)
=====  =================  ==============================

Seven banks would give about 95,000 cells and an odd macro row. Six come
nearest to 80,000, so the block is built with ``BANKS`` = 6 and 12 macros.

The requirements accept 6 banks at a sustained rate of banks/8 records per
clock. The specification's workload figure asks for at least 1,000 records
per 1,000 cycles. A scratch run of the workload test on the revised RTL in
the four-state simulator gave 1,619 at 6 banks with a queue depth of 4
(1,837 at depth 5), so the figure is still met at 6 banks. The bench figure
of record comes from the sign-off bench run (README).
