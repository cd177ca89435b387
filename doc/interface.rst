Hoarfrost-FRC interface
=======================

The reconciler takes normalized trade and quote records from a venue's direct
feed and from the consolidated tape, pairs the two copies of each event, and
reports every record that finds no partner as a gap. This note gives what is
seen at the ports and registers of the top module ``frc``, fully enough to
verify the block from. The plan (Hoarfrost-FRC plan) gives the structure behind
it. The note describes release 1.6. Releases 1.4 and 1.5 have its register
map and differ from it in the first-time floor, in event times within 2^20 of
the top of their range, and in a handshake at the first edge of a core reset
(see Event time and Resets). Releases 1.2 and 1.3 differ from release 1.5
only in CONTROL and INFO, and release 1.1 in COUNTER_CLEAR as well (see
Registers).

Ports
-----

All stream ports are in ``core_clk``. The register interface is AXI4-Lite in
``cfg_clk`` with 32-bit data and no ``prot`` signals.

================================  ======  =========  ==========================================
port                              dir     width      use
================================  ======  =========  ==========================================
``core_clk``                      in      1          core clock, 909 ps
``cfg_clk``                       in      1          register clock, ``core_clk`` divided by 2
``core_rst_n``                    in      1          core reset, active low
``cfg_rst_n``                     in      1          register interface reset, active low
``direct_tvalid``                 in      1          direct feed
``direct_tready``                 out     1
``direct_tdata``                  in      256        input record
``consolidated_tvalid``           in      1          consolidated feed
``consolidated_tready``           out     1
``consolidated_tdata``            in      256        input record
``result_tvalid``                 out     1          result stream
``result_tready``                 in      1
``result_tdata``                  out     256        result beat
``csr_awvalid``, ``csr_awready``  in/out  1          write address
``csr_awaddr``                    in      8          byte address
``csr_wvalid``, ``csr_wready``    in/out  1          write data
``csr_wdata``                     in      32
``csr_wstrb``                     in      4          byte strobes
``csr_bvalid``, ``csr_bready``    out/in  1          write response
``csr_bresp``                     out     2          always OKAY (0)
``csr_arvalid``, ``csr_arready``  in/out  1          read address
``csr_araddr``                    in      8          byte address
``csr_rvalid``, ``csr_rready``    out/in  1          read data
``csr_rdata``                     out     32
``csr_rresp``                     out     2          always OKAY (0)
``scan_en``                       in      1          scan shift enable, low in functional mode
``scan_in``                       in      16         scan chain inputs
``scan_out``                      out     16         scan chain outputs
================================  ======  =========  ==========================================

``cfg_clk`` rises with every second rising edge of ``core_clk``. Both clocks
run whenever either reset is released. In functional mode ``scan_en`` is low
and ``scan_in`` is ignored. ``scan_out`` is low in functional mode before
scan insertion, and carries the chains after it.

Input record
------------

Both feeds carry the same record format. Bits not listed are reserved and are
not read.

==========  ===========  ==========================================================
bits        field        meaning
==========  ===========  ==========================================================
1:0         kind         0 heartbeat, 1 trade, 2 bid, 3 ask
31:8        instrument   24 bits
63:32       price        32 bits
87:64       size         24 bits
159:96      timestamp    64 bits, nanoseconds, from the feed decoder's capture clock
181:160     tag          22-bit upstream tag
==========  ===========  ==========================================================

The key is ``tdata[87:8]`` (80 bits). A heartbeat carries only its timestamp.
Its key and tag are not read.

Two forms of time are used. The event time of a record is ``timestamp[63:7]``
(57 bits, in units of 128 ns). The entry time is ``timestamp[29:7]`` (23 bits),
which is what the table keeps and what results report. Differences of entry
times are taken modulo 2^23 as signed numbers.

Hash
----

The key is read as a polynomial over GF(2), with ``tdata[8+i]`` the coefficient
of x^i. Its remainder modulo the primitive polynomial x^11 + x^2 + 1 gives an
11-bit value ``g``, with bit i the coefficient of x^i. The table index is
``g`` when ``BANKS`` is 8 and ``(g * BANKS) >> 3`` otherwise. The bank is
``index[10:8]`` and the row is ``index[7:0]``. The kind is not hashed, so a
trade and a quote with one key share a bucket.

Result beat
-----------

================  ====================  =====================================================
bits              field                 meaning
================  ====================  =====================================================
1:0               result                0 match, 1 gap expired, 2 gap evicted, 3 gap out of sequence
3:2               type                  1 trade, 2 bid, 3 ask
4                 direct present        the beat carries a direct record
5                 consolidated present  the beat carries a consolidated record
87:8              key                   as in the input record
117:96            direct tag
150:128           direct time           entry time of the direct record
181:160           consolidated tag
214:192           consolidated time     entry time of the consolidated record
================  ====================  =====================================================

A match carries both sides. A gap carries the one record that it reports, and
the fields of the absent side are zero. Every reserved bit is driven low.
While ``result_tvalid`` is low, ``result_tdata`` holds the last beat (zero
after reset) and carries no meaning.

Registers
---------

Addresses are byte addresses of 32-bit registers. ``csr_awaddr[1:0]`` and
``csr_araddr[1:0]`` are ignored. Write strobes are honoured byte by byte.
Unlisted addresses read as zero and ignore writes. Every response is OKAY.
Counters count modulo 2^32. The table gives the registers of release 1.6.

=======  ============================  ======  ===========  ======================================================================
address  name                          access  reset        fields
=======  ============================  ======  ===========  ======================================================================
0x00     CONTROL                       RW      0x00000003   [0] direct enable, [1] consolidated enable, [2] FREEZE
0x04     WINDOW                        RW      0x00000400   [19:0] match window in 128 ns units
0x08     LEAD_LIMIT                    RW      0x00100000   [20:0] lead limit in 128 ns units, at most 2^20
0x0C     STATUS                        RO      0x00000000   [0] ready, [1] direct watermark valid, [2] consolidated watermark valid
0x10     DIRECT_RECORDS                RO      0            records accepted on the direct feed, heartbeats excluded
0x14     CONSOLIDATED_RECORDS          RO      0            records accepted on the consolidated feed, heartbeats excluded
0x18     MATCHES                       RO      0            match beats transferred on the result stream
0x1C     GAPS_EXPIRED                  RO      0            gap expired beats transferred
0x20     GAPS_EVICTED                  RO      0            gap evicted beats transferred
0x24     GAPS_OUT_OF_SEQUENCE          RO      0            gap out of sequence beats transferred
0x28     DIRECT_OUT_OF_SEQUENCE        RO      0            direct records and heartbeats found out of sequence
0x2C     CONSOLIDATED_OUT_OF_SEQUENCE  RO      0            consolidated records and heartbeats found out of sequence
0x30     DIRECT_RESTARTS               RO      0            restarts of the direct feed
0x34     CONSOLIDATED_RESTARTS         RO      0            restarts of the consolidated feed
0x38     COUNTER_CLEAR                 WO      0            [0] clears every counter, [10:1] each clear one counter, reads as 0
0x3C     INFO                          RO      0x46520206   [3:0] ``BANKS``, [11:8] REVISION, [31:16] 0x4652
=======  ============================  ======  ===========  ======================================================================

INFO is shown for ``BANKS`` = 6, the value the block is built with. REVISION
numbers the register map. It became 1 in release 1.2, which added the clear of
each counter, stayed 1 in release 1.3, whose map is the same, and is 2 from
release 1.4, which adds FREEZE. A LEAD_LIMIT write whose value, bits 31:0
after the byte strobes, is above 2^20 is stored as 2^20. STATUS bit 0 is set once the table clear that follows a core reset has
finished.

CONTROL bits 2:0 lie in byte 0 and are written together under
``csr_wstrb[0]``. While FREEZE (bit 2) is 1, no counter counts an event, and
an event that arrives in that time is not counted later either. A
COUNTER_CLEAR write and a core reset still clear the counters while they are
frozen. A core reset clears FREEZE, and a cfg reset alone leaves it as it is.
Software sets and clears FREEZE by a read-modify-write of CONTROL that carries
the enables' values. A write of 0x00000004 under strobe 0, for example, sets
FREEZE and also disables both feeds. A write that gives the enables their
present values neither enables nor disables a feed (see Register access).

A write to COUNTER_CLEAR clears the counters that its bits select. A bit acts
only when it is 1 and the strobe of its own byte is set. Bit 0 selects every
counter, and bit n from 1 to 10 selects the counter at 0x10 + 4(n - 1), as
below. Bits 31:11 are ignored. The selected counters are cleared at the edge
at which the write takes effect (see Register access), and the others keep
counting. A write of 0xFFFFFFFF with ``csr_wstrb`` = 4'b0010, for example,
clears CONSOLIDATED_OUT_OF_SEQUENCE, DIRECT_RESTARTS and CONSOLIDATED_RESTARTS
only, because bit 0 lies in byte 0.

=====  ==============  ============================
bit    ``csr_wstrb``   clears
=====  ==============  ============================
0      [0]             every counter
1      [0]             DIRECT_RECORDS
2      [0]             CONSOLIDATED_RECORDS
3      [0]             MATCHES
4      [0]             GAPS_EXPIRED
5      [0]             GAPS_EVICTED
6      [0]             GAPS_OUT_OF_SEQUENCE
7      [0]             DIRECT_OUT_OF_SEQUENCE
8      [1]             CONSOLIDATED_OUT_OF_SEQUENCE
9      [1]             DIRECT_RESTARTS
10     [1]             CONSOLIDATED_RESTARTS
31:11  any             nothing
=====  ==============  ============================

Releases 1.2 and 1.3 differ from release 1.4 in CONTROL and INFO only. Their
CONTROL has no bit 2, which reads as 0 and ignores writes, so their counters
always count. Their INFO reads 0x46520106, with REVISION 1. Release 1.1
differs in COUNTER_CLEAR as well. It clears every counter when bit 0 of
COUNTER_CLEAR is written as 1 under its strobe and ignores bits 31:1, so a
write of bits 1 to 10 alone clears nothing there. Its INFO reads 0x46520006,
with REVISION 0.

Software tells the register maps apart by INFO bits 11:8, which read 2 in
releases 1.4 to 1.6, and can rely on FREEZE only where REVISION reads 2. The read-modify-write above does no harm on the
earlier releases, because it writes the enables back with their own values.
The clear takes effect at the same edge in every release, so the counter
timing below holds for releases 1.1 to 1.3 as well, apart from the FREEZE
row.

Register access
---------------

The slave takes one write and one read at a time. A transfer on a channel
happens only at a ``cfg_clk`` edge at which its valid and ready are both high.
The slave raises its readies before the valids, from its own state, so a
master that withdraws a request in reset leaves no transfer behind. The write
address and the write data are taken in handshakes of their own, in either
order or together, and the write is complete once the slave holds both. The
B or R response follows in a later ``cfg_clk`` cycle.

- A write takes effect at the first ``core_clk`` edge after the ``cfg_clk``
  edge at which it is complete, or, when a core reset holds it, after its
  release (see Resets). Its B response comes no earlier
  than the ``cfg_clk`` edge after that. Every acceptance decision and every
  bank operation that starts after the B handshake uses the new value. A
  record accepted before the edge at which the write takes effect, and an age
  operation issued before that edge, may use either value.
- A read returns the register's value at a ``core_clk`` edge between its
  address handshake and its R handshake. A read and a write of one register
  accepted in the same cycle give either the old or the new value: the order
  is free.
- A counter clear takes effect at one ``core_clk`` edge, as any write does.
  A counted event in the cycle that ends at that edge leaves a selected
  counter at zero, and is counted by a counter that the clear does not select.
  The counter timing below says which events those are.
- A FREEZE write, setting or clearing the bit, takes effect at one
  ``core_clk`` edge in the same way. An event in the cycle that ends at that
  edge is counted under the old value of FREEZE, so it is counted when the
  write sets FREEZE and lost when the write clears it.
- Enabling a feed (its CONTROL bit going from 0 to 1) or disabling it clears
  its watermark and its restart state (the pending out-of-sequence time). The
  records and heartbeats that the feed accepted up to the edge at which the
  write takes effect are checked against the old state, and later ones find
  the watermark and restart state cleared. A disabled feed holds ``tready``
  low. Its records that were accepted before are still
  processed, and they keep their term in every bank's horizon.

A counter changes a fixed number of ``core_clk`` cycles after the transfer
that it counts, and a counter read takes its value at the ``cfg_clk`` edge
after its address handshake. A change at that same edge is not seen. The
table gives both latencies in ``core_clk`` cycles, to the edge at which the
counter changes and to the earliest edge at which a read can take the new
value. For a FREEZE write they are the edge at which counting stops or
resumes and the earliest edge at which a read can take a frozen counter or
CONTROL's new bit 2. Where two figures are given, the larger one applies to a
record accepted at a ``cfg_clk`` edge and to a beat transferred between two
``cfg_clk`` edges. The last two rows give the same figures for STATUS bits
2:1, where the larger figure of a first time or restart applies to a record
or heartbeat accepted between two ``cfg_clk`` edges.

===================  ===================================  ========================================  =======  ==========
event                counters                             counted from                              counter  read value
===================  ===================================  ========================================  =======  ==========
record or heartbeat  DIRECT_RECORDS,                      the ``core_clk`` edge that accepts the    2        3 or 4
                     CONSOLIDATED_RECORDS, and the        record or heartbeat
                     out-of-sequence and restart
                     counters
result beat          MATCHES, GAPS_EXPIRED,               the ``core_clk`` edge that transfers the  1        2 or 3
                     GAPS_EVICTED, GAPS_OUT_OF_SEQUENCE   beat
COUNTER_CLEAR write  the counters that the write selects  the ``cfg_clk`` edge at which the write   1        2
                                                          is complete
FREEZE write         every counter                        the ``cfg_clk`` edge at which the write   1        2
                                                          is complete
first time, restart  STATUS bit 1 or 2 of the feed (set   the ``core_clk`` edge that accepts the    1        2 or 3
                     by a first time, cleared by a        record or heartbeat
                     restart)
enable or disable    STATUS bit 1 or 2 of the feed,       the ``cfg_clk`` edge at which the         2        4
                     cleared                              CONTROL write is complete
===================  ===================================  ========================================  =======  ==========

A read therefore returns an accepted record or heartbeat when its address
handshake comes after the accepting edge, and a transferred beat when its
address handshake is at the transfer edge or later. A read returns the cleared
value when its address handshake is at the edge at which the clear is complete
or later, and the old value when it comes one ``cfg_clk`` cycle before.

An event is lost to a clear of its counter when it reaches the counter at the
clear's own edge. Take W as the ``cfg_clk`` edge at which the write is
complete, and number ``core_clk`` edges from it. The lost event is then a
record or heartbeat accepted at edge W - 1, or a beat transferred at edge W.
Earlier events are cleared and later ones are counted. The testbench's check
of a clear against a train of one counter's events (Testbench, Release 1.2
bench) holds under this rule as long as every trial leaves the counter with
some but not all of its train's events. That is the case when the first
counted record or heartbeat of the train is accepted at W - 1 or earlier and
the last at W or later. In a train of beats the first must be transferred at W
or earlier and the last at W + 1 or later.

A FREEZE write divides the events at the same edge W + 1. When the write sets
FREEZE, the last events counted are a record or heartbeat accepted at edge
W - 1 and a beat transferred at edge W, the events that a clear complete at W
would lose. When the write clears FREEZE, the first events counted are a record or
heartbeat accepted at edge W and a beat transferred at edge W + 1. A counter
read returns the frozen value when its address handshake is at the edge W of
the write that sets FREEZE or later, and at the edge W of the write that clears
it or earlier. The counters read in that span all stand as they did at the
first write's edge W + 1, apart from those that a clear has reset since.

We derived these figures from the RTL and measured them at the ports. Release
1.3's were measured in a directed simulation of commit e2679c5, kept outside
the repository, with each event and each read address handshake swept over
both phases of ``cfg_clk``. Release 1.4's bench pins all of them, the FREEZE
row included, in its ``latency`` run (eco/tb.patch, Release 1.4 bench): 138
event trains with a write that sets FREEZE, clears it or clears the counter
inside, where only the figures above fit, and reads of every counter against
single events and clears. That run found the figures above and no other.

Event time
----------

Each feed keeps a reference time R, the smaller of its last two in-sequence
event times, and a watermark valid flag. A first time counts as both of them.
Heartbeats and records are treated alike here, but only records go to the
banks. Event times are compared as
plain 57-bit numbers, and ``R + 2^20`` does not wrap.

A feed without a valid watermark takes its first time against a floor F. F
is the smaller R of the enabled feeds in the last cycle in which at least one
feed was enabled and every enabled feed had a valid watermark. It does not move
while an enabled feed waits for its first time or while both feeds are
disabled. Before the first such cycle after a core reset there is no floor. For
a record or heartbeat accepted at ``core_clk`` edge k, F is taken from the
state after edge k - 1, with the enables in force then and the watermarks of
the transfers accepted up to edge k - 2.

For each record or heartbeat with event time T, in acceptance order:

1. If the feed has no valid watermark and either there is no floor or
   T >= F, T is the feed's first time. T replaces both of the last two
   in-sequence times, so R becomes T and the next time is compared with T. The
   watermark becomes valid. A record carrying a first time is not stored and
   leaves as a gap out of sequence, but T is not counted as out of sequence.
2. If the feed has no valid watermark and T < F, T is out of sequence and the
   watermark stays invalid.
3. Else if R <= T <= R + 2^20, T is in sequence. R becomes the smaller of T
   and the previous in-sequence event time.
4. Else if the previous record or heartbeat of the feed was out of sequence
   with event time O, and O <= T <= O + 2^20, the feed restarts. T is out of
   sequence, the restart counter is incremented, and the watermark and the
   restart state are cleared, so the feed's next time is a first time again.
5. Otherwise T is out of sequence, and R is unchanged.

Every time out of sequence (cases 2, 4 and 5) increments the feed's
out-of-sequence counter. A record that is out of sequence, or that carries a
first time, leaves as a gap out of sequence without touching the table. A
feed should therefore start with a heartbeat after a core reset, an enable or
a restart.

A first record is kept out of the table because its time has not yet been
checked against the banks' range (see Acceptance), and it could lie too far
from the entries already stored. A restart lets a feed recover after a break
longer than 2^20 units (134 ms) or after a bad timestamp. It costs two times
out of sequence. While the restarted feed has no valid watermark, the other
feed waits (see Acceptance).

F is never below a bank's horizon (see Aging), so a first time never lies
below an age that the table has reached. A feed whose first time lies far
ahead does not raise F while the other feed is enabled with a valid watermark
or waits for its first time. Both feeds recover from it without a core reset
when software disables and enables the leading feed, and the other feed stays
enabled until the leading feed has a valid watermark again. A feed running
alone takes its own R as F and cannot go back in time without a core reset.
Once a feed far ahead has been the only enabled feed with a valid watermark,
or both feeds have taken first times far ahead, F stands at that time, and
only a core reset brings the feeds back.

The watermark of a feed is its R. It is valid from its first time until the
next core reset, enable, disable or restart. An idle decoder must send a
heartbeat at least every 2^19 units.

Acceptance
----------

``direct_tready`` and ``consolidated_tready`` are registered. A feed's
``tready`` is low in any cycle in which one of these held in the cycle before:

- the core reset is active, or the table clear after it has not finished;
- the feed is disabled;
- alignment: the feed has a valid watermark, the other feed is enabled, and
  either the other feed has no valid watermark or the feed's watermark leads
  the other's by more than LEAD_LIMIT;
- range: the feed has a valid watermark and some bank has not yet loaded its
  effective horizon, or the feed's watermark is more than
  ``2^20 - 1 - WINDOW`` units past the previous effective horizon of some bank
  (see Aging);
- room: some bank queue of this feed has fewer than three free entries;
- first-time hold: the feed has taken a first time, and some record that it
  accepted up to that time is still in its bank queue. The hold lasts at least
  until the third cycle after the first time is accepted, and until the banks
  have issued those records, which takes a few cycles while
  ``result_tready`` is high.

A feed's ``tready`` is also low in the three cycles after each transfer that
it accepts while it has no valid watermark (after its earlier transfers). That
lets the alignment and range conditions see the R that the transfer may set.

The alignment and range conditions are taken from registered copies of the
watermarks and of the banks' flags, so they act on state up to two cycles
old. A feed can therefore be accepted up to three records past its alignment
or range bound, and in-sequence times alone take its watermark at most
LEAD_LIMIT + 2^21 units past the other's. Two cases are not bounded. A first
time may lie any distance above its floor, and a write that lowers LEAD_LIMIT
leaves the present lead in place. In both the leading feed is held, while the
other feed is enabled, until its lead is back within LEAD_LIMIT. In every
other cycle ``tready`` is high, apart from the lag of the registered copies
described above. A feed without a valid watermark may always
deliver, so both feeds start after reset.
An accepted record never waits in the ingress, so acceptance order is the
order of processing.

Matching
--------

Results are a function of the acceptance order, with direct before
consolidated within one cycle. Each bank processes its records in that order.

A probe of a record (type y, key K, source s, entry time t) looks at the two
entries of its bucket. A candidate is an entry of type y and key K from the
other source with ``|t - t_entry| <= WINDOW``.

- With one candidate, the entry is deleted and one match beat is emitted.
- With two candidates, the older one matches (smaller entry time, then lower
  tag, then way 0).
- With no candidate, the record takes an empty way (way 0 first). If both ways
  are full, the older entry (smaller entry time, then lower tag, then way 0)
  is evicted as a gap evicted and the record takes its way.

A record out of sequence passes its bank and leaves as a gap out of sequence.

The window test and the older-than test use entry times modulo 2^23. They give
the order of the true event times because the rules above keep every entry of
a bank, and every record that probes it, inside ``2^22 - 1`` units of each
other. Take P as the lowest previous effective horizon of the banks. No entry
below ``P - WINDOW`` remains in the table, and no entry or record lies above
``P + 2^20 - 1 - WINDOW + 3 x 2^20``.

A WINDOW write moves both bounds, and entries stored before it can lie outside
the new ones for a while:

- After a write that raises WINDOW, the upper bound holds for records accepted
  from the fifth cycle after its B handshake. Entries from records accepted
  earlier may lie up to the old bound.
- After a write that lowers WINDOW, an entry may lie up to the old WINDOW below
  P until the ager visits its row. The first age operation on that row after
  the B handshake retires it.

Where two such entries, or such an entry and a record, lie more than
``2^22 - 1`` units apart, a full bucket may evict either entry, and the window
test between them may fail or pass.

Aging
-----

Each bank keeps a horizon H, a lower bound of every event time that it can
still be asked to process. Each feed that is enabled, or that still has
records queued in the bank, gives one term. While the feed has records queued
in the bank, its term is the reference time that it had before its oldest
record still queued there was accepted, or that record's own time when the
feed had no valid watermark then. Otherwise an enabled feed's term is its
watermark. H is the minimum of the terms. H is frozen while an enabled feed
has no valid watermark, while a feed is in its first-time hold (see
Acceptance), or while no feed is enabled.

Each bank ages against an effective horizon E. After a core reset E is invalid,
and the bank issues no age operation until H is valid. The first age operation
then loads E from H. After that E moves only at the first age operation after
256 age operations have used its present value, to ``max(E, min(H, E + 2^20))``.
The value it leaves is the bank's previous effective horizon, which the range
rule uses, because every row has been aged against it. At the load the previous
effective horizon is E itself. E never moves back. Restarts and enable changes
leave it as it is.

An age operation visits one row, retires each entry with ``E - t_entry >
WINDOW`` (entry times, modulo 2^23, signed), and emits a gap expired for each,
way 0 first. The rules of Event time and Acceptance keep every entry
less than 2^22 units from E (see Matching), so the test is exact.

A record that is still to come never matches an entry that the ager retired:
its event time is at least F, and F is at least E, so it lies more than
WINDOW above every retired entry. At a fixed WINDOW an expired entry is always
older than a live one, so the live contents of the table do not depend on when
the ager runs.
The only thing that does is whether an expired entry leaves as a gap expired
or, when a probe finds its bucket full, as a gap evicted. Either reason is
correct for an entry that was older than E by more than the window.

A write that raises WINDOW makes one more outcome free. An entry that E had
passed by more than the old window before the write took effect may have been
retired already, or may still be live under the new window. A later record
within the new window of it may therefore match it, or find it gone, in which
case the entry has left as a gap expired. Both are correct. Lowering WINDOW
adds no such case, because every later record lies at or above E.

An age operation reserves both places of the bank's age buffer when it issues
and frees those that it did not fill when it writes back. Every row is visited
at least once in 4,096 cycles, so an entry leaves as gap expired within 4,096
cycles of E passing its time by more than the window, and within the same
bound of the result stream's back-pressure being released.

Result order
------------

Results of one bank leave in the order in which the bank made them, except
that gap expired beats may leave ahead of record results. The order across
banks is free. A match is emitted once, and every accepted record leaves in
exactly one beat, or stays pending in the table.

Throughput
----------

The block sustains ``BANKS``/8 records per ``core_clk`` cycle across both
feeds (0.75 at ``BANKS`` = 6) under a uniform key mix, with aging and with
``result_tready`` high, while all of the following hold:

- WINDOW is at most 2^18;
- the event time of each feed advances by at most 2^17 units (16.8 ms) in
  any 4,096 cycles, which is 32 units (4.1 us) a cycle on average;
- at ``BANKS`` = 8, at least a tenth of the records find their partner. A
  record without one leaves in a result beat of its own, and the result port
  carries one beat a cycle.

Under these conditions the range rule holds a feed only until every bank has
loaded its effective horizon after a core reset, or while the feed's watermark
leads the other's by more than 2^18 units. Outside them the rate is not
specified. The range rule may then hold a feed until a sweep ends, and near a
WINDOW of 2^20 the feeds wait for every sweep.

Latency
-------

The latency of a match is the number of ``core_clk`` edges from the edge that
accepts the record to the edge that transfers its match beat. When the
partner is already pending, ``result_tready`` is high, and neither the bank
nor the merge has other work, the latency is at most 10.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` may fall at any time. Each passes a
two-stage synchronizer in its own clock and then acts synchronously. The core
logic takes the core reset two more ``core_clk`` registers later, so it is in
reset at the ``core_clk`` edges from the fifth after ``core_rst_n`` falls to
the fourth after it rises. The register interface takes the cfg reset one
register after its synchronizer, and is in reset at the ``cfg_clk`` edges from
the fourth after ``cfg_rst_n`` falls to the third after it rises. These counts
take a pin change as seen at the next clock edge. A change too close to that
edge may be seen one edge later, and every count then grows by one.

============  =====================  =============================================================
reset         minimum low time       effect
============  =====================  =============================================================
core_rst_n    4 ``core_clk`` cycles  clears every pending entry, queue, watermark, counter and register to its reset value; drops results not yet transferred; then clears the table (256 rows), and STATUS.ready is set at most 262 ``core_clk`` cycles after ``core_rst_n`` rises
cfg_rst_n     4 ``cfg_clk`` cycles   returns the AXI4-Lite interface to idle and drops a waiting B or R response; registers, counters and traffic are not touched
============  =====================  =============================================================

- No port takes a transfer at an edge at which the logic behind it is in
  reset. ``direct_tready`` and ``consolidated_tready`` are low at every edge
  at which the core logic is in reset and until the table clear has finished,
  and they rise no earlier than the cycle after STATUS.ready is set.
  ``csr_awready``, ``csr_wready`` and ``csr_arready`` are low at every
  ``cfg_clk`` edge at which the core logic or the register interface is in
  reset.
- A write that is complete at a ``cfg_clk`` edge from the third ``core_clk``
  edge after ``core_rst_n`` falls to the seventh after it rises is held. A
  held write is released at the first ``cfg_clk`` edge at which a write
  complete there would not be held, and takes effect at the next ``core_clk``
  edge, the ninth or tenth after ``core_rst_n`` rises by the phase of
  ``cfg_clk``. A second core reset that starts first holds it again. Its B response follows as for any write.
  A write that is complete before the third edge takes effect before the core
  logic goes into reset, and the reset then clears it. ``csr_awready`` and
  ``csr_wready`` stay low while a write is held. Reads are taken meanwhile at
  every edge at which the core logic is not in reset. A held write is dropped
  with its B response if the register interface goes into reset before its
  release. Released before that, it takes effect, and only its B response can
  be lost.
- ``result_tvalid`` is low from the edge after the core logic goes into reset
  until the table clear has finished. A beat offered before the reset may
  still be transferred at the first edge in reset, and it is not counted.
  ``csr_bvalid`` and ``csr_rvalid`` are low while the register interface is in
  reset.
- A read answered during a core reset returns the reset value or the earlier
  value.
- A COUNTER_CLEAR write in the first cycle after a core reset ends is accepted
  and takes effect as any other write. Nothing is counted before the table
  clear has finished, so every counter is still zero then and the clear leaves
  it at zero.
- A cfg reset alone leaves FREEZE as it is, so the counters go on counting,
  or stay frozen, through it. A clear in the first cycle after it clears the
  selected counters when it takes effect, and the others keep the events that
  they counted during the reset.
- Both resets together act as each alone, except that the cfg reset drops a
  write that the core reset holds.
- At power-up both resets must be low together for their minimum times, with
  both clocks running. The
  core reset may end before the register interface's.
- ``csr_awready``, ``csr_wready`` and ``csr_arready`` rise within three
  ``cfg_clk`` cycles after both reset pins are high, unless a write is held.
  The write readies then rise after its B response, as after any write.
  Stream transfers are accepted from the end of the table clear.
