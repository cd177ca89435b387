Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each fault below was shown with its failing case, and the plan was
fixed before the RTL. R1 to R13 come from the first round, R14 to R18 from a
second reading of the plan, R19 from writing the specification, and R20 from
the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Results depended on how the feeds interleave: bucket (D1 X t=10, D2 Y t=20), then D3 (Z t=30) and C1 (X t=12). C1 first gives a match, D3 first gives three gaps. A replay of one feed far ahead overflows the table.
     - Alignment by watermark and lead limit before acceptance; banks process in acceptance order; results are a function of that order.
     - bench ``order`` (one feed faster, two interleavings)
   * - R2
     - serious
     - An age operation one cycle ahead of a record on its row saw a horizon that no longer counted the record, and retired its partner.
     - The age operation takes the horizon at issue, and the horizon counts records in the queues and the broadcast.
     - bench ``review``; bank pipeline model
   * - R3
     - serious
     - With the result port saturated a sweep took 2^15 cycles, so the event-time range was four times too wide.
     - The ager takes one issue slot in 15 cycles and has its own two-entry buffer that the merge serves first; a sweep takes at most 4,096 cycles.
     - bench ``review`` (saturated port with expiring entries)
   * - R4
     - serious
     - A trade and a quote with one instrument, price and size matched each other.
     - Entries hold a 2-bit type that the probe compares.
     - bench ``review``
   * - R5
     - serious
     - After a quiet stretch of 2^24 + 100 units a stale entry looked 100 units old and matched.
     - Step limit of 2^20, effective horizon that moves at most 2^20 per sweep, and the range rule on acceptance.
     - bench ``events`` (jump past the wrap, quiet stretch); record and entry model
   * - R6
     - serious
     - A silent feed's watermark read 0 after reset and aged entries early; disabling a feed dropped its queued records from the horizon.
     - Watermark valid flags; the horizon freezes while an enabled feed has none; a disabled feed drops only its watermark term.
     - bench ``registers`` (late start, disable with records queued)
   * - R7
     - serious
     - A gated register never took the synchronous reset.
     - The synchronized reset is ORed into every gate enable.
     - bench ``reset_core``, ``reset_min`` from random start states; four-state run after reset
   * - R8
     - serious
     - One timestamp with a wrong high bit moved the feed 0.5 s ahead and spoiled every later record.
     - Reference time is the smaller of the last two in-sequence timestamps; an out-of-sequence record moves nothing.
     - bench ``events`` (spiked and late timestamps)
   * - R9
     - serious
     - The one-clock compare-and-update loop came to about 926 ps against about 811 ps available at SS with OCV.
     - Flags computed before C against the two operations ahead and both ways; own copy of the W register; SLVT on the loop first; bank synthesized alone at SS first.
     - bank trial synthesis; placed timing at SS
   * - R10
     - serious
     - An idle bank's age writes and round robin behind seven banks pushed a match to 11 to 16 clocks.
     - Hash and broadcast share one cycle; an idle ager issues at most once in three cycles; the bound's condition is stated.
     - bench ``latency`` (FIGURE match_latency_cycles), ``loaded``
   * - R11
     - serious
     - A workload of unpaired keys makes one gap per record, so the result port caps throughput at exactly one record per clock.
     - The workload sends each event on both feeds within the window, a few on one only.
     - bench ``workload`` (FIGURE records_per_1000_cycles)
   * - R12
     - none
     - The 410 ps output budget was said to leave too little room for a gated tree.
     - Not a fault: port budgets count from the mean clock arrival. Port registers stay within 5% of the period of the mean.
     - sign-off clocks check; own skew script after the tree
   * - R13
     - minor
     - About 1,400 result wires cross to the merge against about 1,100 horizontal tracks in the channel.
     - Each macro row sends its results east on M6 over its own macros.
     - global-route congestion map
   * - R14
     - serious
     - Feeds whose first timestamps lie 5 x 2^20 units apart compare a wrap apart in 23 bits, lock 1.07 s out of step, and never match.
     - Sequence check, watermarks, alignment and horizons use 57-bit event time; only table entries keep 23 bits.
     - bench ``order`` (first timestamps 5 x 2^20 apart)
   * - R15
     - serious
     - A queued record with t = 1900 made its feed count as 1900 in the horizon while its reference time was 1000, so the ager retired an entry at 1050 whose partner was still to come.
     - Each queued record carries its feed's reference time from before its acceptance, and the horizon takes that of the oldest queued record.
     - bench ``review``; record and entry model
   * - R16
     - serious
     - After a break longer than 2^20 units, or a bad first timestamp, every later record was out of sequence and the feed never recovered.
     - Two consecutive out-of-sequence timestamps within 2^20 of each other restart the feed's reference time, and every bank reloads its effective horizon.
     - bench ``events`` (restart cases)
   * - R17
     - serious
     - After reset the effective horizon started at 0, so for about half of all start times new entries expired at once.
     - No age operation until a valid horizon exists; the first one loads the effective horizon from it; the 2^20 step applies after that.
     - bench ``review`` (start near 5 x 2^20 after reset)
   * - R18
     - serious
     - With a bank queue full, a record accepted on one feed waited in its ingress while a later record of the other feed reached the bank first, so a full bucket gave a different result than acceptance order.
     - ``tready`` drops one cycle ahead whenever a bank queue of that feed could not take two more records, so an accepted record never waits.
     - bench ``order`` (full queue with full bucket)
   * - R19
     - minor
     - The ingress skid buffer of the plan can never fill once accepted records never wait (R18), so it is logic that serves no function.
     - The ingress keeps its port register and registered ``tready`` without a skid buffer; the result port keeps its skid buffer.
     - bench ``order``, ``workload``
   * - R20
     - serious
     - At 8 banks the first synthesis gave about 108,900 cells and about 128,700 placed instances, against the planned 80,000 and near the largest design one sign-off run fits.
     - ``BANKS`` = 6 (81,474 synthesized cells, 12 macros); the floorplan takes three banks a row. The requirements accept 6 banks at banks/8 records per clock.
     - bench ``workload`` (FIGURE records_per_1000_cycles); runs/ cell counts
