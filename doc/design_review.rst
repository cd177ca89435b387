Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each fault below was shown with its failing case, and the plan was
fixed before the RTL. R1 to R13 come from the first round, R14 to R18 from a
second reading of the plan, R19 from writing the specification, and R20 from
the first synthesis. R21 to R25 come from a review of the settled event-time
rules against the requirements, the plan and the interface note.

R26 to R30 take the cases of release 1.2's register change (a clear for each
counter in COUNTER_CLEAR, REVISION in INFO) and work each one through the RTL
patch and the interface note. None of them is a fault. Their tests are cases
of the registers run in release 1.2's bench patch, and no result of that run
is given here.

S1 to S13 take release 1.3's spare cells, S14 and S15 its hand-off, and S16
its hold margin. S1 to S5 come from a review of the
release's work order against the requirements, the plan, release 1.2 and the
sign-off notes, and were fixed in the order before the work began. S6 to S13
were found while the islands went into the flow and the checks, S14 and S15
by the checks of the recorded run r20, and S16 by the sign-off of r21, each by a failing run or by
reading the script that would have broken them. Each row
names the run or check that covers it. Run r19 is release 1.3's first whole
layout and sign-off with the islands.

T1 to T12 take release 1.4, which adds FREEZE as CONTROL bit 2 and raises
REVISION to 2 in metal alone, from the spare cells of release 1.3's routed
database. T1 to T5 come from a review of the release's work order and were
fixed in the order before the work began. T6 to T12 come from a review of the
plan's Release 1.4 section, the RTL patch and the ECO script, in which we
worked cases through them and through the netlist, chain file and reports of
the ECO's first run (21 spares, 57 nets). The script and the plan took the
fixes of T8, T9, T11 and T12 before the recorded run r23. T6, T7 and T10
needed no change of the design, and their rows say what covers them.

U1 to U11 take release 1.5, which folds release 1.4's change into the sources
and lays the block out anew with each bank's logic in its own strip. U1 to U5
come from a review of the release's work order against the requirements, the
plan, release 1.4 as released, its make rules, checks and run records, and the
sign-off notes, and were fixed in the order before the work began. U6 to U11
were found while the folded sources, the placement and the checks went in,
each by a failing run or by reading a script that would have broken.

V1 to V5 take release 1.6, which mends three defects of release 1.5: the
first-time floor, the event-time sums near the top of their range, and a
register write taken as the core logic goes into reset. They come from a
review of the plan's and the interface note's new text on the floor, the
horizon term, the carries and the resets, which worked cases through the
rules cycle by cycle, against the first revision of the mends. The second
revision took the fixes of V1 and V3, and the documents those of V2, V4 and
V5. V6 to V11 come from a second review of the same kind, against the second
revision (the first-time hold with the horizons frozen through it, the core
reset two registers after its synchronizer and the held register write).
Their fixes are in the documents.

These cases of release 1.4 held and have no row. An event that reaches its counter at the
commit edge of a FREEZE write is counted under the old FREEZE, in the RTL
patch and in the netlist, as the interface note states. A clear and an event
while frozen leave the counter at zero, and a cfg reset while frozen keeps
FREEZE. A read of CONTROL taken in a cfg reset returns zero, INFO reads
0x46520206, and read bits 2, 8 and 9 read as in release 1.3 at the other
addresses. The three counters gated at the clock gate enable get the same
enable as the seven gated at their event. We checked the logic by evaluating
the changed cones of the ECO's netlist against release 1.3's with 4,096
random register states: the 32 read data bits at all 64 word addresses, in
and out of the cfg reset, the ten counter gate enables and FREEZE's D. Each
was as the patched RTL asks. That evaluation was made for this review and is
not kept, so it does not stand in for the equivalence run.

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
   * - R21
     - serious
     - WINDOW 2^19, direct trade A at 9,961,472 stored, both feeds at 10,485,760 for two sweeps, then WINDOW 0. Before the ager revisits A's row both feeds reach 14,680,063 in sequence (direct trade X, consolidated trade Y, one bucket). X and A lie 4,718,591 apart, the modular compare takes X as older, and Y evicts X. The note claimed the 2^22 - 1 bound for every write but a raise.
     - Specification: after a lowering, an entry may lie up to the old WINDOW below P until the first age operation on its row after the B handshake retires it, and the eviction and window test against it are free. The plan derives the case. The reference model notes every bucket that holds entries more than 2^22 - 1 apart. No RTL change.
     - model test ``test_case_window_lowered`` (case ``window_lowered``)
   * - R22
     - serious
     - WINDOW 1,024, direct trade at 1,000, both feeds at 3,000, then WINDOW 4,096 and a consolidated trade at 3,100. Whether it matches depends on whether the ager reached the row before the write. The note said a retired entry never meets a later record and did not declare the outcome free.
     - Specification: after a raise, an entry that E passed by more than the old window may be retired or live, and a later record may match it or find it gone as a gap expired. The reference model takes an entry as stale under the smallest window in force since it was stored. No RTL change.
     - model test ``test_case_window_raised`` (case ``window_raised``)
   * - R23
     - minor
     - The rules did not say whether a first time is an in-sequence time. Direct first time 1,000, then 1,500 and 1,200 is a match under one reading and a gap out of sequence under the other. After a restart the other reading leaves R at the time before the restart, below E.
     - Specification: a first time replaces both of the last two in-sequence times, so R becomes T and the next time is compared with T. This is what the ingress does (its first time loads both the reference and the last time) and what both models do.
     - model test ``test_first_time_stands_for_both_last_times``
   * - R24
     - serious
     - WINDOW 0xFFFFF leaves a range margin of 0, and the feeds wait for every sweep, far below BANKS/8 records per clock. Event times sparser than about 2^20 units a sweep cap the rate the same way. The note stated the rate without conditions.
     - Specification: the rate is stated for WINDOW at most 2^18 and event time advancing at most 2^17 units in any 4,096 cycles on each feed, where the plan shows that the range rule holds a feed only at a lead above 2^18. No RTL change.
     - not covered by a run: the plan's derivation only. The rate was measured only at the reset window with dense events (sizing table in the model's notes), where those conditions hold.
   * - R25
     - minor
     - Consolidated heartbeat 1,000 and then a direct first time at 10,000,000 give a lead of 9,999,000, past the stated bound of LEAD_LIMIT + 2^21. Lowering LEAD_LIMIT from 2^20 to 0 with a lead of 3,000,000 does the same.
     - Specification: the bound holds for leads gained through in-sequence times. A first time and a lowered LEAD_LIMIT can leave a larger lead, and the leading feed is then held while the other is enabled. The reference model's lead check allows the lead left by a LEAD_LIMIT write.
     - model test ``test_lead_after_a_first_time_or_a_lowered_limit``
   * - R26
     - none
     - COUNTER_CLEAR written with 0x00000009 and every strobe set, which selects every counter by bit 0 and MATCHES by bit 3.
     - Not a fault. Bit 0 clears all ten counters at the edge at which the write takes effect, and bit 3 adds nothing, so the outcome is that of a write of 0x1. In the patch ``clear_all`` enters the select of every counter.
     - registers run, release 1.2 bench patch
   * - R27
     - none
     - COUNTER_CLEAR written with 0xFFFFFFFF and ``csr_wstrb`` = 4'b0010. Byte 0, which holds bit 0 and bits 1 to 7, is not strobed.
     - Not a fault. Only bits 8 to 10 act, so CONSOLIDATED_OUT_OF_SEQUENCE, DIRECT_RESTARTS and CONSOLIDATED_RESTARTS are cleared, and the other seven counters keep counting. In the patch ``clear_all`` takes ``write_strobe[0]``, and the bit of each counter takes its own byte of ``strobe_mask``.
     - registers run, release 1.2 bench patch
   * - R28
     - none
     - COUNTER_CLEAR written with 0x00000008 (MATCHES) while a match beat is transferred and a direct record is accepted in the cycle that ends at the edge at which the write takes effect.
     - Not a fault. MATCHES reads 0 after that edge, so that match is not counted, and DIRECT_RECORDS, which is not selected, counts the record. This is release 1.1's rule for a clear and an event, applied counter by counter. In the patch each counter's gate opens for its event or its own clear, and the clear takes precedence in the register.
     - registers run, release 1.2 bench patch
   * - R29
     - none
     - Core reset alone. A COUNTER_CLEAR write of 0x000007FE, offered through the reset, is taken in the first ``cfg_clk`` cycle after the reset ends.
     - Not a fault. The write is taken once the readies rise, answered OKAY and applied. ``commit_hold`` ignores commits only up to the third ``core_clk`` edge after the reset ends, and a write taken after the readies rise takes effect at the fourth at the earliest, so it is not lost. Every counter is zero from the reset, and nothing is counted before the table clear has finished, so all ten stay at zero until the first transfer after it.
     - registers run, release 1.2 bench patch
   * - R30
     - none
     - Cfg reset alone while traffic runs. A COUNTER_CLEAR write of 0x00000006 (DIRECT_RECORDS and CONSOLIDATED_RECORDS) in the first ``cfg_clk`` cycle after the reset ends.
     - Not a fault. The cfg reset touches no counter, so all ten hold the events counted during it. The readies rise at the first ``cfg_clk`` edge after the reset, and the write is taken at the next and applied as any other. The two record counters are cleared, and the other eight keep counting.
     - registers run, release 1.2 bench patch
   * - S1
     - serious
     - A spare flop with its clock tied and its outputs open fails the own checks that pick flops by cell name: the chain and scan-enable checks of the flow check (flops without scan), the clock arrival check (clock none) and the random-start check (no Q or QN connection in the written netlist).
     - The checks skip ``spare_*`` by the anchored name, and each has a fault in which a functional flop treated the same way, with ``spare_`` inside its name, still fails.
     - ``make flow-check``, ``make checks``, ``make checks-faults``, ``make final-random-start`` and its fault run
   * - S2
     - serious
     - Islands put in before the scan swap are destroyed and made again without a place by the swap, and the stitch takes a spare scan flop into a chain with a tie cell as its clock domain, so the shift simulation fails or the stage stops on a dont_touch edit.
     - The islands go in after the scan swap and before global placement, and the swap, the stitch and the chain reorder skip ``spare_*``.
     - scan check and shift simulation through all 16 chains (``make checks``), r19
   * - S3
     - medium
     - Reach measured straight across a memory: a west-strip cell 29 um from an island in a bank strip passes a 40 um check, but the fix's wire must climb over the memory to M5 to M7, where M6 is near capacity, or detour 84 um.
     - Every standard-cell region gets islands of its own, and reach is counted within a region, never across a memory or its halo.
     - spare check, reach by region (``make check-spares``), r19
   * - S4
     - medium
     - The locked bench expects INFO to read 0x46520106, so a new REVISION for the new revision fails every INFO check, and the lock cannot be mended by the project.
     - INFO stays 0x46520106: REVISION numbers the register map, which release 1.3 does not change.
     - locked bench on the folded RTL (sign-off ``bench``), r19
   * - S5
     - low
     - With release 1.2's make rules removed, ``make lef-pins`` and the views' default source go too, and the rebuild notes of releases 1.0 and 1.1 become wrong, because the lock now holds release 1.2's bench.
     - ``lef-pins`` and the views' default move to the main flow, with a committed pin table of release 1.2's abstract, and the README states the lock difference for every earlier release.
     - ``make lef-pins`` in the release run, README
   * - S6
     - serious
     - Timing repair, hold repair and area recovery resize a spare, and design repair buffers a tie net, which it does for tie cells with many pins (it added 36 buffers behind the netlist's own ties).
     - Every spare gate, tie and tie net is dont_touch, and a tie holds at most 16 pins.
     - spare check, islands (each island holds exactly the recipe) and ties (each tie net reaches spare inputs only), r19
   * - S7
     - serious
     - Global placement, legalization or fill moves an island or fills over it.
     - Islands are FIXED from their stage on, so the placers and fill go around them.
     - spare check, islands (every spare FIXED at its place in its region), sign-off ``placement`` and ``drc``, r19
   * - S8
     - serious
     - The chain reorder sweeps away every buffer and inverter whose output drives nothing, and a spare BUFx4 or INVx2 is exactly that.
     - The sweep passes dont_touch cells and ``spare_*`` by name.
     - spare check, islands, r19
   * - S9
     - serious
     - A dont_touch spare flop stops the tree builder.
     - The spare flops are taken off dont_touch while the tree is built and put back on right after. Their clock pins are tied, so the tree builder never takes them as sinks.
     - clock tree stage of r19, sign-off ``clocks``, spare check
   * - S10
     - serious
     - A tie net named as its tie cell gives a wire and an instance of one name in the written netlist, which sign-off's netlist reader refuses, so ``structure``, ``crossings`` and ``equiv`` cannot run (the first sign-off attempt of r19).
     - Tie nets are named ``spare_<region>_<island>_tied_<n>``.
     - sign-off ``structure``, ``crossings`` and ``equiv``, r19
   * - S11
     - medium
     - A check reads a tied spare input as undriven, or an open spare output as a fault, and a check that tests for either by connection would also pass a functional flop cut off by mistake.
     - The spare check accepts a spare input only on a net driven by a spare tie and reaching spare inputs only, and every other check skips spares by name, never by their connections.
     - spare check and its faults (input left open, output loaded), S1's faults
   * - S12
     - medium
     - The stage after the spares opens the scan swap's database, as it did before the stage existed, and the islands vanish without an error.
     - Global placement opens the spare stage's database, and the spare check fails a layout with an island missing.
     - spare check and its fault (island taken out), r19
   * - S13
     - low
     - A functional register whose name holds ``spare_`` (the merge's ``spare_data`` registers) is skipped by a check whose pattern is not anchored at the start of the name.
     - Every skip matches ``spare_`` at the start of the instance name, and the faults pick such a functional register to show that it is still checked.
     - S1's faults
   * - S14
     - serious
     - A new netlist in the frozen outline gets a new pin order: the pin placer orders the pins inside each span by the netlist, and 757 of the 911 pins of release 1.3's first abstract differed from release 1.2's, so a chip placed with release 1.2 would need new wiring (r20).
     - The pin stage places every signal pin from the table of release 1.2's abstract, after the pin placer has kept its spans.
     - ``make lef-pins`` (911 pins, none differs), r21 and the release run
   * - S15
     - medium
     - The views' SDC picked the port budgets' reference register at SS. At FF that register sat 4.6 ps off the mean, and the worst hold slack, a port path in release 1.3, read back +0.67 ps against sign-off's +5.24 ps. A chip timed with that file would see a false hold miss at the port.
     - One SDC for each mode and corner, each with the reference picked at its own corner, as sign-off does with one corner loaded.
     - ``make views-check`` (four sign-off slacks within 1 ps) and ``make views-faults``
   * - S16
     - serious
     - A memory input whose hold the router reads above its repair margin can lie below the goal at sign-off: with the pins frozen, ``wd_in[96]`` of bank 0's way 1 read +9.7 ps in the router and +2.3 ps at sign-off, under the goal of +5 ps (r21). The memory has a typical timing view only, and its clock comes through its own gate.
     - The routed stage puts a delay cell in front of every memory input under 12 ps on the router's extraction, and places and routes it with every other cell locked.
     - ``12_finish_memory_hold.rpt``, sign-off ``goals`` (hold at least +5 ps), ``make hold-count``
   * - T1
     - serious
     - The stitch makes 14 chains of 1,909 flops and two of 1,910 (30,546 flops). Chain 2 is one of the two and holds all 456 flops of the register block, and the spare flops near the register block lie beside chains 2 and 3. With the FREEZE flop cut into chain 2 it holds 1,911 flops against 1,909, and the chain balance fails. The ``scan_en`` buffers near the register block already drive 24 pins, the flow's limit.
     - The ECO re-stitches in metal. A flop at the end of chain 2 moves to the head of a neighbouring chain of 1,909, and the ECO writes its own chain file. FREEZE's SE comes from a spare buffer that also takes over loads of a full ``scan_en`` buffer.
     - scan check and chain balance on the ECO's layout with the ECO's chain file (``make eco-checks``), shift simulation through all 16 chains
   * - T2
     - serious
     - The own checks skip ``spare_*`` by name. A FREEZE flop left on its ties and in no chain therefore passes the scan trace, the chain file, the balance and the clock checks, while a correctly stitched one fails the comparison with release 1.3's chain file.
     - The ECO writes the list of spares that it connects (``spares_used.txt``). The own checks read it and treat a listed spare as a functional cell. A fault puts the FREEZE flop back on its ties and must fail.
     - ``make eco-checks`` and ``make eco-checks-faults`` on the ECO's layout
   * - T3
     - minor
     - Read bit 8's INFO term enters an AND5 as an active-low input whose net also serves six other read bits. A spare TIELO put on that input would make bit 8 read 1 at every address and in reset.
     - A constant 1 comes from an inverter on a tie or from a joined input, and a term is taken off one bit at its own gate, not by cutting the shared net. The ECO joins the AND5's INFO input to another input of the same gate.
     - patched bench, reads of every register (``make eco-bench``), equivalence of the ECO's netlist with the patched RTL (``make eco-eq-final``)
   * - T4
     - minor
     - An OR4 used as an OR2 keeps two inputs on the tie, so a spare check that fails a listed spare with a tied input fails a correct layout.
     - The spare check fails a listed spare whose output drives nothing, and an unlisted spare that is not on its ties with its output open.
     - spare check and its faults on the ECO's layout (``make eco-checks``, ``make eco-checks-faults``)
   * - T5
     - minor
     - CONTROL's three bits share byte 0, so a write of 0x00000004 under strobe 0 sets FREEZE and disables both feeds. A bench check that a FREEZE write leaves bits 1:0 as they were cannot hold.
     - Software sets FREEZE by a read-modify-write that carries the enables, and the interface note says so. The bench checks both writes, with the enables carried and without.
     - patched bench, FREEZE writes of the registers run (``make eco-bench``)
   * - T6
     - medium
     - The new path with the least hold margin in the ECO's first run goes from ``write_strobe[0]`` (``cfg_clk``) through the spare AO22 and NOR2 into FREEZE's D, at +12.01 ps at FF on the router's extraction. A memory input in r21 read 7.4 ps lower at sign-off than in the router (S16), which would leave this path under the goal of +5 ps. The script has no step that mends hold, and read bit 9's fallback (T11) took ``spare_west_0_INVx2_0``, one of the cells that the plan kept for mends. What is left for mends is one INVx2 pair and one BUFx4, all in ``spare_west_1``, about 40 um from the FREEZE flop in ``spare_west_0``.
     - No mend was made. FREEZE's D reads +12.0 ps on the router's extraction, and sign-off's worst hold of the ECO's layout is release 1.3's, +7.7 ps at a bank register, so FREEZE's D is above it at sign-off too. The plan's As built section names the cells left for a mend, two INVx2 and a BUFx4 in ``spare_west_1``.
     - ECO sign-off, hold at FF in func and shift (``make eco-signoff-run``), min path into FREEZE's D in ``eco_timing.rpt`` of the next ECO run
   * - T7
     - minor
     - The ECO takes every pin off two tie nets, ``spare_west_0_tied_3`` and ``spare_west_1_tied_3``, which held only AO21 inputs. Their TIELOs then drive nets with no load and no wire. In release 1.3 every tie net reached spare inputs, and we have seen no run of the spare check or of the sign-off structure check on a tie net without loads.
     - The TIELOs stay, since no cell may be removed. The spare check holds tie nets to spare inputs and accepts a tie without loads; on the ECO's layout it passed with the two empty tie nets, and sign-off's structure and LVS checks passed too (r23). No fault of the spare check empties a tie net in an island without used spares, so a tie left without loads by mistake would pass it.
     - spare check and its faults on the ECO's layout, ECO sign-off ``structure`` and ``lvs``
   * - T8
     - minor
     - ``move_pin`` clears dont_touch on the old and the new net of each pin that it moves, and the script sets it again on cells only. In the ECO's database the eight tie nets of ``spare_west_0`` and ``spare_west_1`` therefore lose the dont_touch that the spare stage gave them (S6), and a later ECO that runs design repair on this database can buffer them.
     - The script records the dont_touch nets before its edits and holds them again before routing, as it does for cells.
     - The script holds every dont_touch net that it edits again once the nets are routed, as it does for cells (``eco/eco2.tcl``, the ECO run of r23).
   * - T9
     - low
     - The plan moves chain 2's last flop. The script moved the second to last (``u_bank[5].u_bank.m_high[21]``, 4.2 um from chain 6's head), because the QN net of the last one (``m_time[6]``), which also feeds ``scan_out[2]``, has wires on M6 or M7. Its report gives the hold into FREEZE, into chain 6's old head and into the moved flop, but not into the SI of ``m_time[6]``, which now takes its neighbour ``m_high[20]`` directly. The script checks neither that the moved flop and the head that it precedes are on one clock tree nor the chain lengths after its edits. In this run both flops are on ``core_clk``, and chains 2, 3 and 6 hold 1,910 flops in the ECO's chain file.
     - The script fails when the moved flop and the old head are on different clock nets or when the chain lengths differ by more than one after the edit, and it reports the min path into the SI that takes the moved flop's old input (``m_time[6]``, +24.3 ps on the router's extraction in r23). The plan's As built section names the flop that moves and why.
     - ECO sign-off, hold at FF in shift, scan check and shift simulation with the ECO's chain file (T1)
   * - T10
     - low
     - The script checks that no net it edits had a wire on M6, M7, V5 or V6, and then relies on the route step's layer range. The detailed router can reroute a neighbouring net while it repairs a marker, as it repaired one M2 spacing marker in the first run, and nothing in the script compares the upper masks after routing. A change would first show in the sign-off's frozen check at the end of a full run. We compared the shapes on M6, M7, V5 and V6 of every net in the NETS sections of release 1.3's and the first ECO run's ``final.def``, and none differs.
     - No change of the script. Sign-off's frozen check holds every shape on the four layers against release 1.3's layout, and it passed in r23, with 58 nets routed again: the 57 changed nets and one neighbour, all below M6.
     - ECO sign-off, ``[frozen]`` layers M6, M7, V5 and V6 (``make eco-signoff-run``)
   * - T11
     - minor
     - The plan gates all ten counters at their event (eight AO21 and two OR4), drives read bit 9 through an AND4 and plans 17 spares. In the first run the event nets of MATCHES, GAPS_EXPIRED and GAPS_EVICTED (counters 2 to 4, from the merge) had wires on M6 or M7, so the script gated those three at the clock gate enable with a NOR2 and an AO21 each. Read bit 9's B net had such wires too, and the bit took an INVx2 and a NAND2 behind its OAI21. The run used 21 spares. The plan describes neither variant, its spare table is wrong, and its list of new hold paths leaves out the enables of counters 2 to 4 and read bit 9's path through the new cells.
     - The plan's As built section describes both gate variants with their logic, where the AO21 gives ``((event | clear) & !freeze) | clear`` from the old enable, FREEZE's QN and a NOR2 on the active-low clear, and read bit 9's fallback, and its spare table is the run's ``eco.rpt``.
     - ``eco.rpt`` of the ECO run, equivalence of the ECO's netlist with the patched RTL (``make eco-eq-final``)
   * - T12
     - low
     - The plan's clock table asks for the load added to the control gate's output and for the change of arrival at CONTROL bits 1:0, but ``eco_clock.rpt`` holds the arrivals after routing only, so neither figure can be read from the run. The first run's report puts FREEZE's clock pin 0.39 ps after CONTROL bit 1's at SS.
     - The script reports the arrival at the clock pins of the control flops and the load on the control gate's output net before its edits and after routing, with the same extraction. The plan's clock table holds r23's figures: 1.21 to 3.18 fF, and 10.5 ps later at SS.
     - ``eco_clock.rpt`` of the next ECO run, from which the plan's clock table is filled
   * - U1
     - serious
     - The patches are applied to the sources while the ECO's make rules are still at the head. The patched-copy step applies each patch with ``patch --forward``, which stops on an applied patch, so the ECO's bench, mutants and model tests fail in CI, and 16 of the 31 steps of ``make signoff`` depend on the ECO's build (the views, their check and the abstract's pin check read the ECO's layout and sign-off). The routed stage's memory delay cells use the router's ECO hook file, which must stay.
     - One commit folds the patches, takes the ECO's rules out of the Makefile, CI and ``make signoff``, and points the views at the main flow's layout and sign-off. The router hooks that the routed stage uses stay, and only the metal-only ECO's route hook leaves, in a tools/ commit of its own.
     - CI and ``make signoff`` on the commit that folds the change and later (9fdbc42, d251123); the release run r28
   * - U2
     - serious
     - A bound of 90% of a bank's registers in its own strip and the channel in front of it has no layout on record behind it: in release 1.1's placement bank 1 had 663 of its 4,490 registers (14.8%) in bank 2's strip, and r12 found that a bank's cells need about 2,470 um2 at placement against about 2,330 um2 that its strip offers. The floorplan check runs in CI and does not read the pending list, so a miss allowed after three attempts would still fail CI and the release.
     - The bound is set from release 1.1's layout by the same script (bank 4, 2,695 of 4,450 registers outside, 60.6%). The script fails outright when a bank has more registers in another bank's area than in its own, and a miss of the bound stands in signoff/pending under the key ``bank_split``, which the script reads. The area in front of a bank is given as an x range, and the moved-bank layout is in the fault set.
     - ``checks/bank_split.py`` and its faults in ``make flow-check`` (worst bank 20.2% in r26)
   * - U3
     - medium
     - ``runs/signoff.csv`` holds r22's wire length of 1.398 m. A layout at 1.315 m is 5.9% below it and the record check allows 2%, so the clean-checkout release run fails its record check if the wire-length target is met.
     - A ``--record`` run on the final layout's build renews the frc rows and removes frc_eco2's, and is committed first. The clean-checkout ``--release`` run is made on that commit.
     - the recorded run r27 and the record check of the release run r28
   * - U4
     - medium
     - The faults that edit a listed spare (chains, scan enable, open output of the random-start check) are made only when the ECO's list is set, and they need a spare that is stitched and clocked. With the ECO gone and a list made for the fault that names a still-tied spare, one fault crashes (a crash is no catch) and the others cannot be made.
     - Each fault set makes a used spare in a copy: a functional flop renamed with the spare prefix and listed must pass, and every listed fault is made on it. A list that names a spare flop still on its tie must fail.
     - ``make flow-check``, ``make checks-faults`` and ``make final-random-start-fault`` (``made_used_spare`` items)
   * - U5
     - medium
     - Release 1.1, with its banks mostly in their own strips, ended with 30 tracks of overflow, and r12's four attempts found M6 near capacity at every memory edge. A target of no overflow would record a complete cure of the split (about 30 tracks) as a miss, the same as an attempt at 500.
     - The split's fix is judged against release 1.1's 30 tracks on the same floorplan. No overflow stays listed as release 1.1's goal, with its best figure and cause.
     - global route of each attempt (r26) and of the released layout (r27)
   * - U6
     - medium
     - With start places, a repair put a ``CKINVDCx20`` (a clock inverter) into a scan chain link, and the reorder after the clock tree stopped at it with "0 successors", because its trace followed only ``BUF``, ``HB`` and ``INV`` cells. The stitch's scan-enable trace had the same gap.
     - Both traces take ``CKINV`` cells as inverters (ba8e40b).
     - the clock-tree stage of every flow run, ``make flow-check`` (chains, scan enable) and the scan shift simulation
   * - U7
     - low
     - The bank-split fault set made its bound faults by moving registers into a neighbour's strip. On a layout whose banks hold over 80% at home, the registers needed to pass the bound outnumber those left at home, so the outright rule fired first and the faults could not be made; the fault set failed on the new layout.
     - The bound faults move the registers into the channel in front of the bank's way 0 memory, which is no bank's area (92abfc4).
     - ``make flow-check``: 11 of 11 faults on release 1.1's layout and on release 1.5's
   * - U8
     - low
     - The random-start fault run counted any bench failure as the cut reset caught. A run that failed for another reason, such as a wrong INFO revision on an older layout, would have counted as a catch.
     - The fault counts as caught only when a run fails on the read-back that the cut reset breaks, and a copy that fails for another reason must not count.
     - ``make final-random-start-fault``
   * - U9
     - low
     - The spare check passed a tie net emptied in an island without used spares, with the net left or deleted, so a tie left without loads by mistake would pass (T7).
     - The ties item fails a tie that drives no spare input, unless its island holds a listed spare, and the fault set empties a tie net both ways.
     - ``make check-spares`` and ``make check-spares-faults``
   * - U10
     - low
     - One ``make`` call that rebuilds synthesis and the layout wrote the floorplan stage's content stamp before synthesis rewrote its netlist, so the stamp held the old netlist's hash, and the next call rebuilt every layout stage with the same result.
     - The floorplan stage's stamp waits for the netlist.
     - ``make flow-check`` after ``make gds`` on r27's build rebuilt nothing; a change of the RTL with both in one call was not tried again
   * - U11
     - low
     - The model's test of INFO expected release 1.2's REVISION 1 and failed once release 1.4's model was folded in. REVISION numbers the register map, which is 2 since release 1.4.
     - The test expects REVISION 2 (9fdbc42).
     - ``python3 -m pytest tests/`` in CI
   * - V1
     - high
     - A bank's horizon takes the term of its queue head alone. A feed that restarts and takes a first time below its earlier R can then store a record (z, time 10,053) behind an older queued record of a higher reference (q, 14,990) while ``result_tready`` is low. With the watermark cap alone, R rises to 11,500 by in-sequence heartbeats, E follows to 11,500, and the ager retires z's partner (10,040) as a gap expired before the bank issues z. With ``result_tready`` high the same order matches.
     - After a first time the feed takes nothing more until every record that it accepted up to then has left its bank queues (first-time hold, a7009e4), so the references in a queue never fall from head to tail. The banks' horizons are frozen through the hold, which replaced the watermark cap of the first revision and its 12 comparators of 57 bits.
     - bench test of the case (tb/README.rst)
   * - V2
     - high
     - The first revision of the note said that both feeds recover from a feed far ahead once the leading feed is disabled and enabled. If the other feed is disabled first while the leading feed is valid, F takes the leading feed's time, and every later time of either feed is out of sequence until a core reset.
     - No design change: while a feed is the only enabled feed with a valid watermark, F follows its R, because the banks' horizons do. The note states when recovery works (disable and enable the leading feed while the other stays enabled) and when only a core reset does.
     - the protocol model's runs on the floor (model notes)
   * - V3
     - medium
     - The first revision masked the AXI4-Lite readies directly by the synchronized core reset. That reset can rise at a ``core_clk`` edge between two ``cfg_clk`` edges, which leaves 909 - 900 - 27 ps for a path to a port with 900 ps of output delay: it cannot close (synthesis's estimate missed ``cfg_clk`` by 160 ps).
     - The core logic takes its reset two ``core_clk`` registers after the synchronizer, and the readies are registered from the synchronizer's output, held to the end of the logic's reset (a7009e4).
     - bench test of a write at the start of a core reset at both phases; sign-off timing
   * - V4
     - medium
     - The note left open whether a result beat can transfer at the first edge at which the core logic is in reset, since ``result_tvalid`` is registered.
     - The note states that a beat offered before the reset may still transfer at that edge and is not counted.
     - the bench's reset runs
   * - V5
     - low
     - The plan listed only the lead bound, E + s and the range limit as sums that keep their carry, and neither document covered O + s of the restart rule.
     - The plan lists every sum of event times, and says that R + s and O + s are tested without a sum.
     - bench test at the top of event time
   * - V6
     - high (not a fault of the design)
     - If H's term stage kept running during a first-time hold, the first settled cycle after it would load terms built during the hold, such as the other feed's R above F, and E could pass F. The plan did not say which inputs H is built from.
     - The RTL registers the terms and the freeze from one cycle's inputs, and the ingress raises a feed's watermark valid flag and its hold at one edge, so H is built only from settled cycles. The plan now says so.
     - the review run's queued-record case; the protocol model's check that H never exceeds F
   * - V7
     - medium
     - The note promised that the readies rise within three ``cfg_clk`` cycles after both reset pins are high, while the write readies stay low as long as a write is held.
     - The note excepts a held write: its readies rise after its B response.
     - bench checks of the readies' rise and of a held write (``reset_write``)
   * - V8
     - medium
     - The note left open what happens to a held write when a second core reset starts before it takes effect.
     - A held write is released at the first ``cfg_clk`` edge at which a new write would not be held, so a second reset that starts first holds it again; the note says so.
     - reasoning on the RTL's release condition; no bench run starts a second reset during a held write
   * - V9
     - medium
     - The note did not say which cfg reset drops a held write.
     - Dropped if the register interface goes into reset before the release; otherwise the write takes effect and only its B response can be lost.
     - the bench models it; no run puts a cfg reset on a held write (tb/README.rst)
   * - V10
     - low
     - Wording: no end to the held window, reads said to go on during the reset, both resets said to act as each alone, edge counts that assume the synchronizer's set-up time, clocks at power-up, and the write's effect edge under Register access without the held case.
     - Each sentence was corrected in the interface note.
     - --
   * - V11
     - low
     - Aging claimed H is at least E, but a record out of sequence that waits with its own time as its term lowers H below E until it leaves. Results are unaffected, since it is never stored.
     - The note bounds a later record by F, which is at least E.
     - --

