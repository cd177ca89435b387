Hoarfrost-FRC plan
==================

Hoarfrost-FRC matches a venue's direct feed against the consolidated tape.
A trade or quote arrives on both with no shared sequence number, so the block
pairs the two copies by instrument, price, size and type within a programmable
window of event time, and reports every record that finds no partner as a gap.
The ASIC carries four of these blocks, one per group of venues.

It is one flat block, ``frc``, in ASAP7 on a seven-layer stack (M1 to M7),
closed at 1.1 GHz at the slow corner. What is seen at the ports and registers
is specified in the Hoarfrost-FRC interface note. This note gives the
structure, the budgets behind it, the floorplan and the clocking.

Names
-----

========================  ==========================================================================================
item                      name
========================  ==========================================================================================
top and sign-off level    ``frc``, one flat level
clocks                    ``core_clk`` (909 ps), ``cfg_clk`` (1818 ps, generated from ``core_clk`` at its own port)
resets                    ``core_rst_n``, ``cfg_rst_n``
modes                     ``func``, ``shift``
sizing parameter          ``BANKS`` (planned 8, legal 6 to 8, built with 6)
========================  ==========================================================================================

We keep one level. The hazards of this design (the broadcast to eight banks,
the convergence at the merge and the bank loop) all lie between units that a
partition boundary would cut.

Size and bank count
-------------------

The first full synthesis at 8 banks gave about 108,900 cells, of which each
bank takes about 11,650 (4,400 flip-flops: queues, result queue, age buffer
and the three row registers). Placed with taps and repair buffers that came
to about 128,700 instances, near the size that one sign-off run fits on our
machine. We build with ``BANKS`` = 6. The requirements accept 6 to 8 banks
with a sustained rate of banks/8 records per clock. The workload still
reaches well over one record per clock at 6 banks, because a bank can issue
up to one operation every two cycles and the result port, not the banks,
limits a workload of matched pairs.

The planned 80,000 placed instances did not hold. The netlist of release
1.1 has 83,142 cells and its routed layout 99,781 standard cells, or 107,787
placed instances with 7,994 taps and the 12 macros (runs/ r15). Release 1.0
had 103,767 standard cells. Release 1.3's netlist, with release 1.2's change,
has 83,361 cells and its routed layout 101,828 standard cells, 984 of them
spares, or 109,834 placed instances (runs/ r22). The cells of release 1.1 go
as follows:

==============================  ========  ========  ==========================================================
kind                            1.1       1.0       where
==============================  ========  ========  ==========================================================
flip-flops                      30,546    30,534    4,450 in each bank, 2,506 in the merge, 880 in the two
                                                    ingress units, 456 in the registers, 4 in the synchronizers
clock gates and lockup latch    268       190       one gate per enable, and one per memory way
logic                           51,034    51,260    flat, from synthesis
hold buffers                    4,171     9,142     928 by the clock tree, 1,208 by global route, 794 of
                                                    them the kit's HB delay cells
clock tree buffers              3,356     2,796     both trees and the ``cfg_clk`` balance chain
scan enable and chain buffers   1,374     1,371     ``scan_en`` tree and the chain ports
port buffers                    596       596       one for each signal port
timing repair                   8,436     7,878     rebuffering and resizing after placement and routing
==============================  ========  ========  ==========================================================

The queues, result queue, age buffer and row registers of the banks make
the flip-flops close to a third of the cells and 61% of the cell area.
Nothing was padded or cut to reach a count. The hold buffers were the place where a report showed
waste. In release 1.0 the scan order put neighbouring leaf groups on leaves
that part near the clock root, and the repairs padded ends that already met
their margins (runs/ r11). Release 1.1 orders each stretch depth-first
through the tree, pads only missed ends before routing, and frees the HB
delay cells for those repairs. The gated trees add 560 clock buffers. The
table comes from ``runs/cell_count.py`` on the routed DEF.

Data flow
---------

Two 256-bit AXI4-Stream feeds enter on the west edge. Each ingress registers
its port, checks the record's event time against the feed's reference time,
hashes the 80-bit key to a bank and a row, and broadcasts the record to every
bank in the next cycle. Each bank holds 512 pending records in two SRAM ways
of 256 rows by 128 bits. A probe reads both ways of the record's row, finds
the other source's copy inside the window, and either deletes it and emits a
match or inserts the newcomer, evicting the older entry as a gap when the row
is full. An ager visits the rows in turn and retires expired entries as gaps.
The merge on the east edge collects the banks' results onto one 256-bit
AXI4-Stream. The registers sit behind AXI4-Lite in ``cfg_clk``.

Units
-----

================  ==============================================  ========================================================================================================================================
unit              module                                          contents
================  ==============================================  ========================================================================================================================================
ingress (2)       ``frc_ingress``                                 port register, sequence and restart rule, watermark, alignment, hash, broadcast
bank (``BANKS``)  ``frc_bank``                                    queue per feed with arrival order, issue arbiter, ager, table clear, two SRAM ways, compare and update, bypass, result queue, age buffer
merge             ``frc_merge``                                   transport registers, age results first then round robin, output register and skid buffer
registers         ``frc_csr``                                     AXI4-Lite slave in ``cfg_clk``, registers and counters in ``core_clk``, a clear for each counter (release 1.2) and a freeze (1.4)
wrappers          ``frc_sram``, ``frc_clock_gate``, ``frc_sync``  ``fakeram_256x128``, the ICG cell, the two-stage synchronizer
================  ==============================================  ========================================================================================================================================

Pipeline and latency
--------------------

A record accepted in cycle 0 moves as below when its partner is pending and
neither its bank nor the merge has other work.

=====  =============================================================  ==============
cycle  stage                                                          place
=====  =============================================================  ==============
0      handshake, port register                                       west
1      sequence check, hash, bank select, broadcast, queue write      west to bank
2      issue (I): SRAM read of both ways                              bank
3      memory (M): read data registered, flags computed               bank
4      compare and update (C)                                         bank
5      write-back (W), result into the bank result queue              bank
6      transport to the merge                                         bank to east
7      merge select, output register                                  east
8      ``result_tvalid`` high, transferred at the end of the cycle     east port
=====  =============================================================  ==============

That is 8 clocks against the limit of 10. An idle bank issues an age
operation at most once in three cycles, so at most one age write can delay
the record by one cycle. The ager's forced slot (one in 15 cycles) can add
one more, which gives 10 at worst. No spare register is left for the
west-to-east crossing, so the broadcast in cycle 1 must close at 909 ps.

Acceptance never stalls after the handshake. The ingress lowers ``tready``
whenever some bank queue of that feed has fewer than three free entries (two
records can be in flight behind the registered ``tready``), so an accepted record never waits in the ingress and the acceptance
order is the processing order. The port register therefore needs no skid
buffer. The result port keeps its skid buffer because the merge stalls.

Bank schedule
-------------

An operation (record or age) reads both ways in I, registers the data in M,
decides in C and writes the changed ways in W, three cycles after I. The only
stalls are these:

- issue is blocked in a cycle in which W writes, because the SRAMs have one
  port;
- a record operation reserves its one result in the result queue at issue, and
  an age operation needs room for two in its two-entry age buffer;
- a record waits for its queue. An age operation issues when no record waits
  (at most once in three cycles) and also takes one issue slot in every 15
  cycles. That slot can wait up to three cycles for write-backs, so every row
  is visited at least once in 256 x 15 + 3 = 3,843 cycles, inside the 4,096
  that the range rule assumes.

C takes the row from the first of these that holds the same row: the W
register (the operation issued one cycle before), the register of the row
written in the previous cycle (two before), or the registered read data. An
operation issued three cycles before writes on the edge of the read, which
blocks the issue, so these two bypasses are enough. Way positions never move,
so each way seen at C holds the read data of that way, the record of one of
the two operations ahead, or nothing.

Loop budget
-----------

The compare-and-update loop runs from the W register through the bypass
select, the way decision and the write mux back to the W register in one
clock, because three operations on one row can issue back to back.

==================================  ======
item                                ps
==================================  ======
period                              909
setup uncertainty                   -27
5% late derate on the data path     about -40
clock-to-output and setup           about -60
available for logic and wires       about 780
==================================  ======

With the whole compare in C the loop came to about 926 ps. The stages before
C therefore compare the operation against the records of the two operations
ahead and against both ways of its read data (type, key, source, window,
older-than, and for an age operation the expiry test) and register those
flags. C is then a flag select, a way decision and the write mux, with its own
copy of the W register for the bypass. SLVT goes on this loop first.

Event time
----------

Event time is the timestamp in units of 128 ns. The ingress keeps it 57 bits
wide (timestamp bits 63:7) for the sequence check, watermarks, alignment and
horizons, so two feeds that start far apart never look aligned a wrap apart.
Every sum of event times compares as the plain number that the interface note
promises, also within s of 2^57. The lead bound, E + s and the range limit
below keep their carry in a 58th bit. The sequence tests against R + s and
O + s form no sum, since they compare the upper bits of the time with those of
R or O and with the same bits plus one. Table entries keep 23 bits (timestamp bits 29:7, a wrap of 1.07 s), and every
difference inside a bank is taken modulo 2^23. The window test, the
older-than test and the age test are exact while the entries of a bank and the
record that probes them lie within 2^22 - 1 units of each other. We derive
that bound here from the rules of the interface note. Let s = 2^20.

A feed's R moves up only through in-sequence times, each at most s above the
R before it, and R is the smaller of the last two. A first time stands for both
of them, so the time after it is compared with the first time itself, and so is
the first time after a restart or an enable change. Starting from a watermark W
with the last time at most W + s, three more records can reach W + 3s, and R
then stands at most W + 2s. The watermark, the banks' range flags and
``tready`` are each registered, so a record accepted in one cycle reaches the
``tready`` of the fourth cycle after it, and a feed can take at most those
three records past a bound that it has crossed.

- A feed is held while its watermark exceeds P + m in some bank, with P that
  bank's previous effective horizon and m = s - 1 - WINDOW. An entry is
  therefore at most P + m + 3s.
- A first time is never stored, and the feed takes nothing for the three
  cycles after it, so the flags see the new R before the next record. A
  restart clears the watermark, which makes the next time a first time. No
  path stores a record above the range bound, however far a feed jumps.
- E moves by at most s per sweep, and P is the value that every row was last
  aged against. An entry below P - WINDOW has therefore been retired, and a
  record stored since its row was aged is at least E.

An entry of a bank thus lies in [P - WINDOW, P + m + 3s], a span of
m + WINDOW + 3s = 4s - 1 = 2^22 - 1. The probe's record is stored under the
same bound, so the window test is exact too, and so is the age test, since E
is at most P + s.

The margin m is 1,047,551 units at the reset window of 1,024 and 2^19 - 1 at a
window of 2^19. A sweep takes at most 3,843 cycles, in which the sizing
workload of the model's notes (0 to 2 units between events, two records a
cycle) moves about 4,000 units, so the margin does not throttle it. A window
near 2^20 leaves almost no margin, and the feeds then wait for every sweep.

A WINDOW write moves both ends of the span at once, so the entries already
stored can break it for a while:

- A raise lowers the margin but not the entries stored under the old one, which
  can lie up to the old upper bound until they leave.
- A lowering raises the margin at once, while an entry up to the old WINDOW
  below P stays until the ager visits its row. That visit retires it, because E
  is at least P. Until then a new record can be stored up to
  ``P + 4s - 1 - WINDOW``, more than 2^22 - 1 above the old entry.

Both cases are left free in the interface note, since their outcome depends on
when the ager reaches the row. Keeping the margin of the largest WINDOW in
force since the start of the last full sweep would close the second case, at
the cost of a register and a compare in every bank. We did not take it. The
old entry is already expired under the new window, so all that it could change
is which of the two entries a full bucket gives up, and the window test against
an expired entry, for at most one sweep after the write.

A raise also makes the retired-partner argument below depend on the ager. An
entry that E passed by more than the old window may have been retired before
the write took effect, or may still be live under the new one, and a later
record within the new window may then match it or not. The interface note
leaves that outcome free too. A lowering has no such case, because every later
record lies at or above E.

The range rule also caps the sustained rate. E moves at most once per sweep
(4,096 cycles at most), and a feed is held while its R is more than m past P,
the value E had one sweep earlier. Take a workload whose event time advances by
at most 2^17 units in any 4,096 cycles on each feed, with WINDOW at most 2^18,
so that ``m >= 2^20 - 1 - 2^18``. Every advance is below s, so E reaches H at
every sweep, and P trails H by at most two sweeps of advance, 2^18. H lies
below the lagging feed's R only by the records still queued, a few cycles of
advance, less than 2^17. A feed that leads the other by at most 2^18 is
therefore at most ``P + 2^19 + 2^17`` (655,360 units past P), below m, and the
range rule holds it only at a larger lead, where a LEAD_LIMIT of 2^18 would hold
it as well. The interface note states the sustained rate under these conditions.
The cap is 32 units (4.1 us) of event time a cycle, about 4,500 times real
time, so a 6.5-hour session replays in about 5.2 s. The rate itself was
measured only at the reset window with events 0 to 2 units apart (the sizing
table in the model's notes), where the range rule never holds.

No record meets a partner that the ager retired. F is loaded, with the
smaller R of the enabled feeds, in every cycle in which some feed is enabled
and every enabled feed has a valid watermark. H moves only in those of them in
which no feed is in its first-time hold, called settled here. After a
first time the feed takes nothing more until every record that it accepted up
to then has left its bank queues, so the references in a queue never fall
from head to tail, and once the hold ends every queued term of an enabled
feed is at most its R. In a settled cycle every term of H is therefore at most
an enabled feed's R, and the H built from that cycle is at most the F loaded
from it. F never falls: between those cycles a feed's R only rises, a disabled
feed leaves the minimum, and a feed that returns does so with a first time of
at least F. H lags F by its two register stages and is frozen whenever F is,
so H is at most F at every cycle. Its first stage registers the terms and the
freeze from the same cycle's inputs, and the ingress raises a feed's
watermark valid flag and its hold at the same edge, so H is built only from
the inputs of settled cycles. E is at most H, and R moves down only at a
first time, which is at least F. So every later time is at least E, more than
WINDOW above a retired entry. A queued record of a disabled feed keeps its
term in H for the same reason.

The hold and the freeze cover a record queued before a restart, whose
reference can lie above the R of the first time after it. Without them, H,
and then E, could pass that R, and with ``result_tready`` low for long enough
a record stored after the first time could wait behind the old one while the
ager retired its partner. F follows the lower feed, which a bad time ahead
cannot raise while the other feed is valid. A cap of each queued term by the
feed's watermark would also keep H below F during the hold, at 12 comparators
of 57 bits across the banks.

The cost falls on the feeds, not on the bank's loop. Each first time and each
restart costs one record as a gap out of sequence unless a heartbeat carries
it. A feed whose times go back while it runs alone can only resume above its
own R, or after a core reset, and so can both feeds once both have taken a
first time far ahead. A feed that jumps far ahead loses two records to the
restart and is then held by the alignment and range rules until the other feed
and the sweeps have caught up, or until software disables and enables it.

The protocol model checks these rules at its small scale (see the model's
notes). Its restart runs allow one restart of one feed per run, and its enable
run one disable of either feed and the enable after it, each with a lag of one
record past a block. A second restart, restarts of both feeds together, a
second disable and a lag of three records in those scenarios rest on the
argument above. The model also shows that the range bound
counted from the present E, even with the margin reduced by the window, still
lets a stale entry and a new one lie 2^22 apart. Its checks that H never
exceeds F and that a first time is never below E hold under the rules above,
and they fail without the first-time hold or without the freeze through it.
With release 1.5's floor the model refuses a time at or above the floor while
neither feed is valid, which is the defect's counterexample. The hold runs
send records on one feed only, so that a retired partner without the hold
rests on the argument above. WINDOW writes are not in the model.

Floorplan
---------

The outline comes from the first synthesis. Cell area with scan flops plus
22,470 um2 of macros (16 of 16.72 x 84 um) is 58% of a core 1.5 times as wide
as tall. At 14,000 um2 of cells that is about 306 x 204 um. The flow computes
it from the netlist's area and records it. It joins the limits at RTL freeze.
At the freeze the netlist gave a core of 295.056 x 196.56 um and a die of
299.376 x 200.88 um (60,139 um2), and the flow now keeps that outline.

- Data flows west to east. The ingress units sit in a west strip, the merge
  in an east strip, and the register block in the south-west corner above its
  pins.
- The macros stand upright in two rows, flush with the north and south core
  edges. Banks 0 to 3 fill the north row and banks 4 to 7 the south row, so
  banks b and b+4 share a column. In each bank way 0 is mirrored and way 1 is
  not, so their pins face a logic strip of 50 um between them that holds
  the bank pipeline. Neighbouring banks stand back to back. A strip of 29 um
  was too narrow: the placer pushed two banks' logic across their own
  memories, and their wires then overflowed M6, the only east-west layer over
  a memory (runs/ r08).
- During global placement the channel over each memory is held to 20% cell
  density, since there it is the only stretch with M2 and M4 for the
  broadcast and the results.
- Global placement starts with each bank's cells spread over its own strip,
  the merge's over the east strip and the ingress units' and register
  block's over the west strip, holds each group to its area in a first pass
  and then runs free (``flow/seed_places.py``, release 1.5). From the
  quadratic start every bank lay in one heap in the middle of the core, and
  spreading moved whole banks a strip east (runs/ r25, r26). At a density of
  0.70 a bank's cells (about 2,380 um2) fit its 42 x 84 um strip, and the
  channel is left to the broadcast and the results.
- The channel between the rows is 204 - 2 x 84 = 36 um. It carries the feed
  broadcast and the bank queues, which sit at its edge next to their bank.
- Each macro row sends its four banks' results (176 wires a bank, about 700 a
  row) east on M6 over its own macros, which block M1 to M4 only, because the
  channel alone has about 1,100 horizontal tracks and the broadcast needs
  about 400 of them.
- Feed pins sit on the west edge (direct on the north half, consolidated on
  the south), result pins on the east edge, and AXI4-Lite, clock, reset and
  scan pins on the south edge in the spans that face their logic.

Clocks, resets and scan
-----------------------

- ``cfg_clk`` rises with every second rising edge of ``core_clk``. The SDC
  makes it a generated clock of ``core_clk`` on its port, so the crossings
  between them are ordinary timed paths. The layout balances the two trees.
- Registers, enables and counters live in ``core_clk``. Only the AXI4-Lite
  handshake lives in ``cfg_clk``.
- Each reset passes a ``frc_sync`` in its own domain and is then distributed as
  a synchronous reset, because no ASAP7 scan flop has an asynchronous reset.
  The minimum lengths are in the interface note. The port readies are
  registered, so they fall one edge after the reset that they see. The core
  logic therefore takes the core reset two ``core_clk`` registers after the
  synchronizer, and the stream treadys and the AXI4-Lite readies take it from
  the synchronizer, held until the logic's reset ends. No handshake then takes
  place at an edge at which the logic behind the port is in reset, at either
  phase of ``cfg_clk``. A direct mask of the AXI4-Lite readies by the core
  reset would leave 9 ps for a path from a ``core_clk`` register to a port
  with 900 ps of output delay against ``cfg_clk``.
- Shift mode runs both clocks at 200 MHz with ``scan_en`` high. All flip-flops
  are scan flops in 16 chains whose lengths differ by at most one, stitched by
  location in north-south bands after global placement, with lockup latches
  where a chain crosses between clocks. No chain ends on a synchronizer's first stage, whose second
  stage follows it directly. After the clock tree each chain's flops are
  regrouped by clock leaf between its lockup latches, the groups in
  depth-first order of the tree, so that most links see no skew and the
  others join sibling leaves.
- Every register that holds under an enable is clocked through
  ``frc_clock_gate``. The synchronized reset of its domain is ORed into every
  gate enable, so a gated register still takes its reset. The test enable of
  each gate is ``scan_en``.
- A bank's pipeline data registers are gated by the op that uses them, since
  at the workload each bank issues on a minority of cycles. The row and the
  read, bypass and compare data of M, C and W load for every op that reads,
  the record fields (type, source, key, time, tag and the probe interval) for
  records and skips, the age interval for age ops, and the P copy only when W
  writes. Every reader of these registers is qualified by the valid of its
  stage, so a held value is never used.
- The window copy loads when the window register differs from it, the range
  limit the cycle after E or the window moves, and the E step only from the
  255th age op of a sweep on, since it is read only once the sweep is done.
  The merge's output register loads only with a beat behind it.
- Each memory way's clock passes a gate enabled by the way's chip enable,
  because the memory's model draws its clock energy on every edge, enabled
  or not. At the workload a way is enabled on about half of the cycles.
- The horizon candidates and H itself follow the feeds' watermarks, which
  move on most cycles at the workload, so they stay ungated (H holds only
  while frozen).

The ``cfg_clk`` tree is far shallower than that of ``core_clk``, so the
layout puts a chain of buffers at its port until the two mean register
arrivals meet. Each memory's clock gate is taken off the tree before it is
built, since the tree builder would put it near the root. Afterwards the gate
is made an ICGx4, which drives the 25 fF clock pin, placed beside the pin, and
fed from the ungated tree net whose arrival plus the gate's measured delay
comes nearest the mean register arrival. Trunks route on M5 to M7.

The clock trees are held to these limits at the slow corner, over the flops
of each clock (macros and clock gates are left out):

- skew at most 80 ps within each clock
- insertion delay at most 400 ps
- mean arrivals of ``core_clk`` and ``cfg_clk`` within 30 ps of each other

Port budgets
------------

Port budgets count from the mean clock arrival at the registers, so the
insertion delay is not charged to them. Every port is registered next to its
pin.

=========================  =========  ==========================================
interface                  budget     left inside at SS
=========================  =========  ==========================================
stream inputs              360 ps     909 - 360 - 27 = 522 ps to the port register
stream outputs             410 ps     909 - 410 - 27 = 472 ps from the output register
AXI4-Lite, both ways       900 ps     1818 - 900 - 27 = 891 ps against ``cfg_clk``
=========================  =========  ==========================================

Port registers must arrive within 5% of the period (45 ps) of the mean.

Power and stack
---------------

- Supply enters only at feed points on M7. VDD points lie at x = 20 + 40i,
  y = 20 + 40j um from the die origin, and VSS points at x = 40 + 40i on the
  same rows. M7 straps run north-south through those columns.
- The grid has M1 and M2 rails, M5 straps over cells and macros (which meet
  the macros' M4 pins), M6 straps and the M7 straps. M6 and M7 straps take at
  most 30% of each layer's tracks over the core, measured by our own script.
- Static drop stays within 3% per rail at the workload's power with each SRAM
  at 2 mW.
- Signals use M2 to M7. Clock trunks use M5 to M7 with a double-width,
  double-space rule.
- LVT is the base library. SLVT stays under 28% of cells, measured by our own
  script.

The seven-layer set-up is a Python script that reads the installed kit at
build time and writes the technology LEF, layer maps, RC tables and router
settings without M8, M9, V7, V8, V9 and the Pad layer. A test shows that every
difference from the kit is a removal, and a check of the final GDS finds no
shape on those layers.

Verification
------------

- A Python reference model of this note and the interface note, and two
  Murphi models (the record and entry protocol, and the bank pipeline cycle by
  cycle) come before the bank's RTL. Each counterexample becomes a test.
- The self-checking testbench is written from the interface note by another
  author than the RTL's. It carries its own reference model, compares results
  by record identity per bank, and runs twelve runs under 40 seconds. The
  workload run prints ``FIGURE records_per_1000_cycles N`` and gives the
  activity for power. The latency run prints ``FIGURE match_latency_cycles N``.
- ``signoff`` is the sign-off. The locked limits hold the clocks, port
  budgets, drop, top layer, macro power and the two figures. Utilization, SLVT
  share, strap share, skew, insertion delay, chain balance and the technology
  differences are measured by our own scripts.

Releases 1.2 and 1.3
--------------------

Release 1.2 changes two registers. Surveillance software reads the gap
counters once a session and must clear them without losing the record counts,
which its daily reconciliation sums. COUNTER_CLEAR bits 1 to 10 therefore each
clear one counter, in address order, and bit 0 still clears all ten. INFO reads
REVISION 1 in bits 11:8, where release 1.1 reads 0, so that software can tell
the two releases apart. The rules are in the interface note (Registers).

In ``frc_csr`` the change is a select for each counter in front of its clear
and its clock gate enable, and a constant in the read mux. It adds no register.

Release 1.2 was built as an ECO on release 1.1's routed database: 27 new
cells in free sites near their loads, 73 nets routed again, with the RTL
change kept as a patch on a copy of the sources (commit f298ef0, runs/ r17).
Those 27 cells changed every mask.

Release 1.3 is a new base-layer revision. It carries release 1.2's change in
the RTL, the testbench and the model, and adds islands of spare cells, so that
from this release on a logic fix can be made in metal alone. INFO still reads
0x46520106, because REVISION numbers the register map and release 1.3 does
not change it. Everything else stays as release 1.1 laid it out: the outline,
the memory places, the power grid, the pins and the clock structure. The pin
placer would order the pins anew for a new netlist, so the pin stage places
every signal pin from a table of release 1.2's abstract
(``flow/pins_release12.txt``), and ``make lef-pins`` holds the abstract to it.

Spare cells
-----------

We size the islands from the fixes that this block is likely to need:

- A changed condition in the control of a bank, an ingress unit, the merge or
  the register block. Such a fix adds a term to an enable or a select (an AO21
  or OA21 in front of the old gate, or a NAND2 or NOR2), inverts a term, widens
  a decode (AND4, AND5, OR4), or selects between two values (an AO22 with an
  inverter on the select). An XOR2 serves a changed compare or parity. Some
  fixes need a flop, such as a delayed enable or a sticky status bit.
- Release 1.2's change, the largest so far: AND4 1, NOR2 12 (ten selects and
  two address decodes), AO21 10, INV 2, AND5 1 and OR2 1. Per counter it is
  one NOR2 and one AO21, so a change that reaches every counter takes about
  three islands' NOR2 and AO21.

One island holds the cells below, all LVT, at the smallest size that the flow
uses itself, plus four TIELOx1 that hold every input, at most 16 pins a tie.
The drive of an INVx2 or BUFx4 is enough to rebuffer a changed net of a few
loads, and stronger drive comes from a spare inverter pair.

===========  =====  ==================================================
cell         count  use
===========  =====  ==================================================
INVx2        2      an inverted term or select, a delay pair for hold
BUFx4        1      a rebuffered or split net
NAND2x1      2      a new term, a gated enable
NOR2x1       4      a select of a bit and its strobe, an inverted AND
AND4x1       1      a decode of four terms
AND5x1       1      a decode of five terms
OR4x1        1      an OR of up to four terms (an OR2 with two tied)
AO21x1       4      a term ORed into an enable or a clear
OA21x2       1      a term ANDed into an enable
AO22x1       1      a two-way multiplexer, with an INVx2 on the select
XOR2x1       1      a changed compare or parity bit
SDFHx1       1      a flop, with scan pins for a chain
===========  =====  ==================================================

An island is 24 cells in three rows of 3.40 x 0.81 um, with one free site
beside each cell for the fix's pin access, and takes 2.36 um2. It is placed
after the scan swap and before global placement, at the free spot nearest its
target, clear of taps and of the core's edges where the port buffers stand,
and it is FIXED from then on.

An island serves only the standard cells of its own region, because a fix's
wire across a memory would have to climb over it to M5 to M7, where M6 is
near capacity, or detour around it. The regions are the west strip, the east
strip, the channel between the rows and the strip between the two ways of
each bank, bounded by the memories and their halos. The reach target is 40
um, Manhattan between cell centres within a region. A region of width W and
height H gets a grid of c x r islands, each at the centre of its share, and
the farthest point of a share lies W/2c + H/2r from its island. The flow
takes the fewest islands for which that is at most 32 um, which leaves 8 um
for the island's own width and for the search for free sites.

==========================  ===============  =======  =======
region                      W x H (um)       grid     islands
==========================  ===============  =======  =======
west strip, east strip      18.4 x 196.6     1 x 5    5 each
bank strip (six)            42.0 x 85.0      1 x 4    4 each
channel                     258.3 x 26.6     7 x 1    7
total                                                 41
==========================  ===============  =======  =======

The 41 islands hold 984 cells and 96.8 um2, 0.53% of the standard-cell area,
against a limit of 3%. The spare check measured a worst reach of 33.0 um in
release 1.3's layout (runs/ r22).

The flow keeps its hands off the spares:

- Every spare gate, tie and tie net is dont_touch, so timing repair, hold
  repair and area recovery neither size nor buffer them, and the scan
  reorder's sweep of unloaded buffers passes them by. Fill goes around them,
  since they are placed cells.
- The scan swap, the stitch and the chain reorder skip ``spare_*`` by name,
  so the spare flops stay off the chains and the chains keep 16 lengths
  within one.
- A dont_touch flop stops the tree builder, so the spare flops are taken off
  dont_touch while the tree is built and put back on right after. Their clock
  pins are on tie nets, so the tree builder never sees them as sinks.
- The own checks that pick flops or clock pins by cell name skip
  ``spare_*`` by name, each with a fault in which a functional flop treated
  the same way still fails.

The spare flop is SDFHx1, the scan twin of the flow's DFFHQNx1, so that a
metal fix can put it on a chain. A fix gives it a clock from the leaf net of
the nearest functional flop of the ``core_clk`` tree, which in release 1.3's
layout is at most 2.0 um from every spare flop. We estimate that the added pin
and a few microns of wire load the leaf with about 1 fF and move its arrival
by well under 1 ps, inside the skew limits. Hold between the new flop and its
neighbours then rests on the skew of one leaf, and where it misses, a spare
INVx2 pair adds delay. Release 1.4's ECO measured more (Release 1.4, Clock, hold
and masks): its spare flop, 10 um from the gate that clocks it, took the
gate's load from 1.21 to 3.18 fF and moved the three flops on it 10.5 ps
later at SS. Sign-off's clock skew of the block stayed at 46.4 ps, and no new
path needed a hold mend. For scan, its SE goes to the nearest ``scan_en`` tree
buffer and its SI and QN are cut into a chain between two neighbours, which
makes that chain one flop longer. These figures are estimates: the ECO's own
sign-off judges the chain lengths, the skew and hold.

Release 1.2's change could have been built in metal alone from release 1.3's
spares, with no NOR2 to spare. In release 1.3's layout (runs/ r22) all 320
counter flops lie in the west strip, and three islands there lie within 60 um
of one of them: AND4 3, NOR2 12, AO21 12, INV 6, AND5 3 and OR4 3 (for the
OR2), each at least the change's count. The answer rests on the placement. In
the first layout of release 1.3 (runs/ r19), before the pins were frozen, 243
of the counter flops sat in the bank 3 strip, and five islands in two regions
qualified.

Release 1.4
-----------

Software reads the ten counters one AXI4-Lite read at a time, at half the core
clock, while they go on counting, so a set of counters read together never
describes one moment. Release 1.4 adds a freeze. While CONTROL bit 2 (FREEZE)
is 1, no counter counts an event, and events that arrive in that time are not
counted later either. A COUNTER_CLEAR write and a core reset still clear the
counters while they are frozen. The core reset clears FREEZE, and a cfg reset
alone leaves it as it is. The register map changes, so REVISION becomes 2 and
INFO reads 0x46520206. The rules are in the interface note (Registers and
Register access).

In ``frc_csr`` FREEZE is a third bit of the control register. It is written
under byte strobe 0 together with the two enables, at the same ``core_clk``
edge, and that is also the edge at which a COUNTER_CLEAR write acts (the commit
edge). The clock gate enable of each counter becomes
``(event & !freeze) | clear | core_rst``. The gate takes its enable before the
edge that it passes, so at the commit edge it still sees the old FREEZE. An
event that reaches its counter at the commit edge is therefore still counted
when the write sets FREEZE, and is not counted when the write clears it. Later
events follow the new value.

In the terms of the interface note's counter timing, with W the ``cfg_clk``
edge at which the write is complete, the commit edge is W + 1. When FREEZE is
set, the last record or heartbeat counted is one accepted at W - 1 and the
last beat one transferred at W, the same events that a clear complete at W
would lose. When
FREEZE is cleared, the first counted are a record or heartbeat accepted at W
and a beat transferred at W + 1. A counter read whose address handshake is at
W or later returns the frozen value. Every counter read issued after the
write's B response, up to the edge at which the write that clears FREEZE is
complete, therefore returns the counters as they stood at W + 1, unless a
clear comes between.

CONTROL's three bits share byte 0, so software sets FREEZE by a
read-modify-write that carries the enables' values. A write of 0x00000004
under strobe 0 sets FREEZE and disables both feeds, as any CONTROL write would.

ECO on release 1.3
~~~~~~~~~~~~~~~~~~

Release 1.4 is made as a metal-only ECO on release 1.3's routed database. No
cell is added, removed, moved or resized, fill included, so every base layer
stays release 1.3's and the fix is built from spare cells alone. M6, M7, V5 and
V6 stay as well, so new wires run on M1 to M5. The RTL, testbench and model
changes are patches in ``eco/`` that are applied to a copy, as release 1.2's
were.

In release 1.3's netlist the change comes down to four edits of the logic:

- Counter gates. Each counter's clock gate takes its enable from a NAND2 of the
  counter's clear (active low and buffered, shared with the clear of the
  counter's 32 flops) and its event (active low, the QN of the event register
  in an ingress unit or in the merge). We cut the event input of each NAND2 and
  feed it ``event_n | freeze``. Eight counters take an AO21 with both A inputs
  joined on freeze and B on the event. The two islands hold eight AO21 in all,
  so the other two counters take an OR4 with two inputs left on the tie. The
  clear term still carries the core reset, so the NAND2 then gives the new
  enable.
- FREEZE. The flop is a spare SDFHx1. Its QN gives !freeze, and a spare INVx2
  gives freeze for the ten gates. Its D is
  ``!core_rst & (strobe0 ? wdata[2] : freeze)``. A spare AO22 forms the
  inverted next value from the strobe, its inverse, ``wdata[2]`` inverted and
  the flop's QN, and a spare NOR2 adds the core reset. The flop is clocked from
  the output net of the control register's clock gate, which clocks bits 1:0,
  so it is written at the same edge as the enables and takes the core reset
  through the same gate. A leaf of the ungated tree, which the Spare cells
  section foresaw for a spare flop, would load it at every edge, and its D would then need the
  commit and the CONTROL address decode as well.
- Read bit 2. Read data bit 2 ends in an AND5 of active-low terms. CONTROL's
  new term is the read mux's active-low CONTROL select (the net that already
  selects bits 0 and 1) ORed with the flop's QN. A spare OA21 ANDs that term
  with the net of one input of the AND5 and drives that input.
- INFO. REVISION 2 moves INFO's term from read bit 8 to read bit 9. Bit 8's
  INFO term enters an AND5 as an active-low input whose net also serves six
  other bits, so that net stays as it is. We remove the term at its gate by
  joining that AND5 input to another input of the same gate. A tie would put 0
  on the AND5 and make bit 8 read 1 at every address. Bit 9 gets the term
  through a spare AND4, with two inputs on the same active-low INFO select and
  two on the net of one input of bit 9's last gate, which it then drives.

Scan and scan enable
~~~~~~~~~~~~~~~~~~~~

The chains are 16 of 1,909 or 1,910 flops. Chain 2 (1,910) holds every flop of
the register block. FREEZE is cut into chain 2 right after the CONTROL bit 1
flop, whose QN then feeds FREEZE's SI, while FREEZE's QN takes over bit 1's
old successor. That makes chain 2 one flop too long. Its last flop lies 3 um
from the first flop of chain 6 (1,909), on the same clock leaf, so it moves to
the head of chain 6 in metal. The chains stay 16, with lengths within one and
three of them (chains 2, 3 and 6) at 1,910. The ECO writes its own chain file
for the checks that trace the chains.

The ``scan_en`` buffers near the register block already drive 24 pins, the
flow's limit. FREEZE's SE therefore comes from a spare BUFx4 that takes over
some loads of one full buffer. The BUFx4 takes one of that buffer's pins and
drives those loads and FREEZE's SE, so no buffer goes past 24.

Clock, hold and masks
~~~~~~~~~~~~~~~~~~~~~

The one new clock sink is the FREEZE flop on the control gate's output, which
drives the two CONTROL flops in release 1.3. Every other sink, buffer and
clock wire stays release 1.3's. Spare cells estimated a spare flop's load on a
leaf at about 1 fF, which moves the leaf's arrival by well under 1 ps. The ECO
run replaces that estimate with figures measured on this net.

===============================================  ===================
figure                                           release 1.4 ECO run
===============================================  ===================
load on the control gate's output                1.21 to 3.18 fF
late arrival at CONTROL bits 1:0                 370.5 to 381.0 ps
early arrival at CONTROL bits 1:0                191.3 to 195.6 ps
slew at the three clock pins                     16.8 to 39.2 ps
late arrival of FREEZE against CONTROL bit 1     0.5 ps later
===============================================  ===================

The figures come from the ECO script's own extraction before its edits and
after routing (``eco_clock.rpt``). The estimate was low: the spare flop lies
10 um from the gate, and its wire more than doubles the load of the ICGx1, so
the three flops are clocked about 10 ps later than before. That stays inside
the skew and slew limits, and it gives the paths into the control register
hold margin and takes setup margin from the paths out of it, which have
hundreds of picoseconds to spare.

The new paths that can miss hold are the chain links into and out of FREEZE
and into chain 6's new head, the paths from the write data and strobe
registers into FREEZE's D, and those from FREEZE to the read data register and
the ten counter gates. A miss is mended by a spare INVx2 pair or a BUFx4, never
by a new hold buffer, since no cell may be added. After the planned cells the
two islands keep three INVx2 and one BUFx4, which is enough for two mends. A
third would take cells from another island of the west strip.

With every base layer and M6, M7, V5 and V6 kept, the masks that change are M1
to M5 and the vias V1 to V4 between them.

Spares used
~~~~~~~~~~~

The spares come from the two islands of the west strip nearest the register
block, release 1.3's ``spare_west_0`` at about (11, 22) um and
``spare_west_1`` at about (11, 61) um, which hold 40 cells between them. The
table gives the planned use. The counts of the ECO run, hold mends included,
replace the planned ones.

===========  ==============  =======  ====  =================================================
cell         in two islands  planned  left  use
===========  ==============  =======  ====  =================================================
AO21x1       8               8        0     freeze ORed into the events of eight counters
OR4x1        2               2        0     the same for two counters, two inputs on the tie
SDFHx1       2               1        1     FREEZE
INVx2        4               1        3     freeze for the ten gates, pairs for hold
AO22x1       2               1        1     FREEZE's next value, inverted
NOR2x1       8               1        7     the core reset into FREEZE's D
OA21x2       2               1        1     CONTROL's term in read bit 2
AND4x1       2               1        1     INFO's term in read bit 9
BUFx4        2               1        1     FREEZE's SE, with loads of a full buffer
NAND2x1      4               0        4
AND5x1       2               0        2
XOR2x1       2               0        2
total        40              17       23
===========  ==============  =======  ====  =================================================

By our count from the edits above, about 50 nets change their pins before any
hold mend, the tie nets of the two islands included.

As built
~~~~~~~~

The ECO script takes its objects by query and keeps to one more rule than the
plan above: no net that it changes may have had wires on M6, M7, V5 or V6,
since a changed net is routed again below M6 and would lose them. Three
departures from the plan follow from it.

- The event nets of MATCHES, GAPS_EXPIRED and GAPS_EVICTED (counters 2 to 4)
  come from the merge at the east edge and run on M6 and M7. Those three
  counters are gated at the clock gate's enable instead: an AO21 gives
  ``(old_enable & !freeze) | clear``, where a NOR2 with both inputs on the
  active-low clear gives ``clear``. The old enable already holds the clear, so
  the result is ``(event & !freeze) | clear``. The other seven are gated at
  their event, five by an AO21 and two by an OR4.
- The net of read bit 9's last gate input has wires on M6, so the INFO term
  goes behind that gate: an INVx2 inverts its output and a NAND2 with the
  active-low INFO select gives ``bit9 | info``.
- The QN net of chain 2's last flop has wires on M6, so the flop before it
  (``u_bank[5].u_bank.m_high[21]``) moves to the head of chain 6. It shares
  the leaf of the chain's end and of chain 6's old head.

The ECO used 21 spares and changed the pins of 57 nets, the tie nets of the
two islands included. No new path needed a hold mend: sign-off's worst hold
slack is a bank register's, as in release 1.3 (runs/r23_eco.rst).

===========  =====  =====  ====  ======================================================
cell         west0  west1  left  use
===========  =====  =====  ====  ======================================================
AO21x1       4      4      0     five counter events, three clock gate enables
OR4x1        1      1      0     two counter events, two inputs on the tie
NOR2x1       4      0      4     the core reset into FREEZE's D, three clears inverted
INVx2        2      0      2     freeze for the counter gates, read bit 9 inverted
SDFHx1       1      0      1     FREEZE
AO22x1       1      0      1     FREEZE's next value, inverted
OA21x2       1      0      1     CONTROL's term in read bit 2
NAND2x1      1      0      3     INFO's term in read bit 9
BUFx4        1      0      1     FREEZE's SE, with two loads of a full buffer
AND4x1       0      0      2
AND5x1       0      0      2
XOR2x1       0      0      2
total        16     5      19
===========  =====  =====  ====  ======================================================

What is left near the register block is in ``spare_west_1``, 40 um north of
the control register: two INVx2 and a BUFx4 for hold mends, four NOR2, two
NAND2, an SDFHx1 and one each of AND4, AND5, OA21, AO22 and XOR2.
``spare_west_0`` keeps a NAND2, an AND4, an AND5 and an XOR2. Two tie nets
(``spare_west_0_tied_3`` and ``spare_west_1_tied_3``) now hold no input.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

The ECO has a sign-off configuration of its own (``signoff/frc_eco2.toml``)
that includes the locked limits. Its frozen check starts from release 1.3's
routed layout and keeps the ports, pins, pin order, outline, base layers and
clock tree, and the layers M6, M7, V5 and V6. The FREEZE flop is its one
exception, because it joins the clock tree. The goals are these:

=====================================  ==============
figure                                 goal
=====================================  ==============
cells added, removed, resized, moved   0 each
nets routed again                      at most 300
setup slack, func at SS                at least +20 ps
hold slack at FF                       at least +5 ps
power at the workload                  at most 99.6 mW
=====================================  ==============

Release 1.5
-----------

Release 1.5 is the next base-layer revision. It carries release 1.4's change
in the RTL, the testbench and the model, and lays the block out anew with each
bank's logic in its own strip (Floorplan). FREEZE is now an ordinary flop of
the register block, on the scan chains and clocked through CONTROL's clock gate
as the RTL describes it, and INFO still reads 0x46520206, because the register
map does not change. The outline, the memory places, the power grid, the pins
and the clock structure stay release 1.3's, and the pin stage still places the
pins from release 1.2's table. The spare islands keep release 1.3's recipe,
grid and rule, and their stage still places them before global placement. No ECO is built on
this release, so the own checks make their own used spare in a copy for the
faults that edit one.

Release 1.6
-----------

Release 1.6 is the next base-layer revision. It mends three defects of
release 1.5 that change what is seen at the ports: the first-time floor and
the hold and freeze that come with it (Event time), the carry of the
event-time sums near the top of their range (Event time), and the core reset,
which the core logic now takes two registers after its synchronizer while the
readies take it from the synchronizer, with a register write held through the
reset (Clocks, resets and scan). The register map does not change, and INFO still
reads 0x46520206. The memory's setup and hold checks carry its 10% margin in
both SDCs, as its delays did. The block is laid out anew with release 1.5's
flow. The first-time floor's register and the core reset's two delay
registers start global placement over the west strip with the ingress and
the reset's synchronizer. Outline, memory places, power grid, pins, clock
structure and spare islands stay release 1.5's.

