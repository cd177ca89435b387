# Hoarfrost-FRC

Hoarfrost-FRC is the direct-versus-consolidated feed reconciler of a market
surveillance ASIC. It takes normalized trade and quote records from a venue's
direct feed and from the consolidated tape on two 256-bit AXI4-Stream inputs,
pairs the two copies of each event by type, instrument, price and size within
a programmable window of event time, and reports matches and gaps on one
256-bit AXI4-Stream output. Pending records sit in six banks of two
256 x 128 SRAM ways. The block is one flat level, `frc`, in ASAP7 at 1.1 GHz
on a seven-layer stack (M1 to M7).

![layout overview](doc/frc_overview.png)

The routed layout of release 1.6: the twelve SRAM macros by bank (B) and way
(W) in two rows, the placed standard cells in grey, each bank's in the strip
between its two memories, the 41 spare-cell islands in green (drawn 2 um
larger than they are), the VDD and VSS feed columns on M7 in orange, and the
pins by edge with their counts (`make overview`).

## Release 1.6

Release 1.6 mends three defects of release 1.5 at the ports and lays the
block out anew with release 1.5's flow:

- A feed without a valid watermark now takes its first time against the
  smaller R of the enabled feeds in the last cycle in which every enabled
  feed had a valid watermark. Release 1.5's floor, the other feed's R or the
  larger kept R, let one bad first time far ahead floor both feeds for good
  once the other feed restarted. After a first time the feed takes nothing
  more until its earlier records have left the bank queues, and the banks'
  horizons stay frozen meanwhile (`rtl/frc_floor.sv`, `rtl/frc_ingress.sv`).
- The sums of event times near the top of the 57-bit range keep their carry,
  so the feeds are no longer held for good there and E no longer steps back
  (`rtl/frc_bank_horizon.sv`).
- The core logic takes the core reset two cycles after its synchronizer, and
  the stream and AXI4-Lite readies take it from the synchronizer, so no port
  takes a transfer at an edge at which the logic behind it is in reset. A
  register write that completes as the reset starts is held and applied
  after it, where release 1.5 answered it OKAY and lost it (`rtl/frc.sv`,
  `rtl/frc_csr.sv`).

Both SDCs now derate the memory's setup and hold checks by its 10% margin,
as they did its delays, and CI runs sign-off's coverage check. The interface
note states the new rules, the plan argues them (doc/plan.rst, Event time),
and the integration note gives what changed for the chip. The scripts and
patches of release 1.2's and release 1.4's ECOs stay in `eco/`, outside make
and CI, as they ran at commits f298ef0 and c0652a6.

Release 1.6 is commit 6c16107. Its RTL, constraints and flow are those of
5713f8b, where the RTL is frozen. The layout was recorded by r30
(`runs/r30_record.rst`), which wrote the frc rows of `runs/signoff.csv`;
runs/r29_mends.rst gives the four builds that led to it. Its release
sign-off is run r32 (`runs/r32_release.rst`): `make signoff
SIGNOFF_RUN_FLAGS=--release` from a clean checkout of 6c16107 rebuilt that
layout byte for byte, ended in **SIGNOFF PASS** (29 passed, record 17 of
17), and passed all 18 of its steps in 121 minutes. `signoff/pending` is
empty. CI (`.ci/run`) passed 14 of 14 in fresh clones of e462180 and of
09d2517 with an empty HOME. Later commits change only documents and
records.

| target of release 1.6 | goal | measured (r30) | state |
|---|---|---|---|
| recovery after a bad first time (bench `floor_recovery`) | fails on release 1.5, passes | release 1.5 counts 21 good times of each feed out of sequence and reads STATUS 1; release 1.6 passes, with one match | met |
| event times at the top of the range (bench `event_time_top`) | fails on release 1.5, passes | release 1.5 holds both feeds for good and fires `a_effective_forward`; release 1.6 passes | met |
| a write as the core reset starts (bench `reset_write`, both phases of `cfg_clk`) | fails on release 1.5, passes | release 1.5 takes it at edge 4 and loses it; release 1.6 holds it, WINDOW reads 0x111 after the reset, and no handshake falls at an edge in reset | met |
| memory's check derates | `-cell_check` 1.10 early and late on `fakeram_256x128` in both SDCs, hold at least +5 ps | in force; hold +7.03 ps at FF, on a port path; no worst path passes a memory | met |
| coverage in CI | sign-off's coverage check in `make ci` | `ci-coverage` step | met |
| protocol model | the old floor found as a counterexample, `make model` passes | `old-floor` finds a time at or above the floor refused while neither feed is valid; all runs pass in 22 minutes, with the hold's runs cut down (model/README.rst); pytest 169 passed | met |
| `make formal` on the mended bank | pass | the four survivors proved equivalent and the four must-fail runs fail, on 5713f8b (89 minutes on a shared machine) | met |
| mutants and coverage on the RTL | at least 28 of 30 and 18 of 20; 100% and 99.6% | 28 of 30, 18 of 20, release 1.5's four survivors; 100% and 99.62% | met |

Release 1.5's targets on the new layout:

| target | goal | measured (r30) | state |
|---|---|---|---|
| each bank's registers outside its own area (`make flow-check`) | at most release 1.1's 60.6%, none more in a neighbour | worst bank 5, 700 of 4,451 (15.7%) | met |
| global-route overflow | at most release 1.1's 30 tracks | 89 tracks (M4 58, M6 16, M2 15) | missed (below) |
| wire length | at most release 1.1's 1.315 m | 1.276 m | met |
| cell area, without spares | no worse than release 1.3's 18,400 um2 | 18,297 um2 (18,394 with the spares) | met |
| placed standard cells, without spares | no worse than release 1.3's 100,844 | 99,959 (100,943 with the spares) | met |
| setup at SS | at least +20 ps | +30.2 ps func, +821.3 ps shift | met |
| hold at FF | at least +5 ps | +7.03 ps, both modes | met |
| power at the workload | at most 99.6 mW | 68.9 mW | met |
| hold buffers (`make hold-count`) | at most 4,571 | 4,240 | met |
| spare islands (`make check-spares`) | release 1.3's recipe, reach 40 um, at most 3%, FIXED, tied, open | 41 islands, worst reach 33.0 um, 984 cells FIXED, faults caught | met |
| abstract's pins (`make lef-pins`) | equal to release 1.3's | 911 pins, none differs; its three faults caught (r32) | met |
| views' read-back (`make views-check`) | equal to sign-off | equal in all four checks (+30.20 ps setup, +7.03 ps hold); every port group of the models within 30 ps of flat timing (largest 19.8 ps); five faults caught (r32) | met |
| random-start reset runs on the routed netlist | pass, fault caught | 24 of 24 runs from 8 start states; with WINDOW bit 0's reset cut all 8 runs fail first on its read-back (r32) | met |
| equivalence of the routed netlist (`make eq-final`) | proved | EQUIVALENT (r32) | met |
| cell area, release 1.1's goal | at most 18,100 um2 | 18,297 um2 without the spares | missed (below) |
| placed cells, release 1.1's goal | at most 98,500 | 99,959 without the spares | missed (below) |
| no global-route overflow, release 1.1's goal | none | 89 tracks | missed (below) |

Every target of release 1.0 stays met:

| target of release 1.0 | specification | measured (r30) | state |
|---|---|---|---|
| core_clk at SS with OCV | 909 ps | +30.2 ps worst setup slack (func); +821.3 ps in shift | met |
| hold, every mode and corner | 0 | +7.03 ps worst (FF, both modes) | met |
| sustained rate | 1000 records per 1000 cycles | 1,620 (bench workload) | met, with conditions (interface note, Throughput) |
| match latency | at most 10 clocks | 9 (bench latency) | met |
| die area | at most 60,139 um2 (frozen outline) | 60,139 um2, core 295.056 x 196.56 um | met |
| starting utilization | 58%, 1.5:1 | 57.93%, 1.5011:1 (own check) | met |
| final utilization | reported | 60.8% (cells and macros over the core, no taps) | reported |
| placed instances | about 80,000 | 100,943 standard cells with 984 spares, 108,949 with taps and macros | above plan (doc/plan.rst, Size) |
| SLVT share | at most 28% | 3.4% of standard cells (own check) | met |
| M6 and M7 strap share | at most 30% | 14.4% and 9.1% (own check) | met |
| scan | 16 chains, lengths within one | 16 chains of 1,913 or 1,914 flops, 2 lockup latches, the 41 spare flops in none; shift simulation passes | met |
| clock trees | skew 80 ps, insertion 400 ps, balance 30 ps, port registers 45 ps | sign-off clock skew 43.4 ps, port-register skew 17.7 ps, clock-pin slew 25.3 ps at TT (limit 60); own check core_clk skew 31.6 ps, insertion at most 343.7 ps, means 326.3 and 334.9 ps | met |
| static IR drop | at most 3% | 1.35% | met |
| router DRC, KLayout DRC, LVS | none | 0 router violations, 0 DRC markers outside the stock rules, LVS clean (metal traced to every pin) | met |
| no shape on M8, M9, V7 to V9, Pad | none | none in final.gds (`make gds-check`) | met |
| coverage | 90% of lines and branches | 100% and 99.62% | met |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | met |

The overflow and release 1.1's two cell goals stay missed. The overflow lies
at the mouths of the strips and the memory corners, as in release 1.5, and
moves by 20 to 40 tracks from one placer draw to the next; release 1.5's
eleven attempts (runs/r26_placement_attempts.rst) did not take it below
that spread, and release 1.6 made none of its own. Release 1.6's 89 tracks
stand against release 1.5's 46. The cells and area grew by about 650
synthesized cells for the mends and by the hold buffers that the memory's
check derates need (4,240 against 3,426).

Open for release 1.6:

- Global-route overflow 89 tracks, and release 1.1's cell goals, as above.
- Recovery from a feed far ahead needs software to disable and enable the
  leading feed while the other stays enabled. Once such a feed has been the
  only enabled feed with a valid watermark, or both feeds have taken first
  times far ahead, only a core reset brings them back (interface note, Event
  time; design review V2).
- No bench run starts a second core reset or a cfg reset while a write is
  held; those outcomes rest on the RTL's release condition and the bench's
  model (design review V8, V9).
- The bench applies a held write at the earliest edge that the note gives;
  no read can tell that edge from the RTL's one or two edges later.
- The protocol model's hold runs send records on one feed only, so the
  retired partner that the first-time hold prevents rests on the plan's
  argument; the model shows only H above F without the hold
  (model/README.rst).
- Hold into the memories rests on their typical views, now with their
  setup and hold checks derated by 10%.
- The FREEZE latency is pinned by the bench at the default clock periods
  only (tb/README.rst, Release 1.4 bench).
- The random-start reset runs on the routed netlist are two-state and
  without cell delays, and cover eight start states (checks/README.rst).
- The simulator once lost part of a run's log during a random-start fault
  run; the check reads only the first error line (tools/README.rst).
- The sustained rate is stated only for WINDOW up to 2^18, event times
  that advance at most 2^17 units in 4,096 cycles a feed, and, at eight
  banks, at least a tenth of the records finding their partner, since a
  record without one leaves in a result beat of its own and the result port
  carries one beat a cycle (interface note, Throughput; review finding R24).
- The placed cells stay above the plan's 80,000 (doc/plan.rst, Size).
- The LEF abstract has not been tried in a chip router. Release 1.5's FF
  model gave `scan_in[1]` a hold slack of -0.5 ps against +22.2 ps flat;
  release 1.6's gives the scan inputs +19.9 ps against +23.0 ps flat (r32),
  and the cause of the earlier gap was not traced.

What the sign-off run states it left out or estimated is as for release 1.3
(below): no sign-off DRC or LVS deck for the kit (the flow's KLayout deck ran
on 126 of 630 windows, and 104,117 markers in 13 stock rules were not
judged in r30), the SRAM as a black box with typical timing only, power
without glitches and static IR drop, and one set of RC rules for both
corners.

## Release 1.5

Release 1.5 is a new base-layer revision. It carries release 1.4's counter
freeze (CONTROL bit 2, INFO reads 0x46520206) in `rtl/`, `tb/` and `model/`,
where FREEZE is an ordinary flop of the register block, and lays the block
out anew so that each bank's logic stays in its own strip. The outline, the
memory places, the power grid, the pins and the clock structure are release
1.3's, and the register map is release 1.4's. Releases 1.3 and 1.4 had put
whole banks in the next strip east, because global placement started from a
quadratic placement that heaped every bank in the middle of the core
(runs/r25_split_diagnosis.rst). Global placement now starts with each bank's
cells over its own strip, in a first pass held to those areas
(`flow/seed_places.py`, runs/r26_placement_attempts.rst). The plan gives the
floorplan (doc/plan.rst, Floorplan and Release 1.5), and the integration
note what changed for the chip (doc/integration.rst).

Release 1.5 is commit 1f08bc9. The layout was recorded by r27
(`runs/r27_record.rst`, SIGNOFF PASS, 28 passed), which wrote the frc rows
of `runs/signoff.csv`. `make signoff SIGNOFF_RUN_FLAGS=--release` from a
clean checkout of 1f08bc9 rebuilt that layout byte for byte and ended in
**SIGNOFF PASS** with every own check passing, 18 of 18 steps in 94 minutes
(run r28, `runs/r28_release.rst`). Its record check passed 17 of 17 against
r27's figures, and `signoff/pending` is empty. CI (`.ci/run`) passed 13 of
13 in 22 minutes in a fresh clone of 1f08bc9 with an empty HOME. The figures
below are r27's, which r28 equals to the last digit. Later commits change
only documents and records.

| target of release 1.5 | goal | measured (r27) | state |
|---|---|---|---|
| each bank's registers outside its own area (`checks/bank_split.py` in `make flow-check`) | no bank in a neighbour's area more than in its own; share at most release 1.1's worst, 60.6% (bank 4) | worst bank 5, 897 of 4,450 (20.2%); every bank holds 80% or more at home | met |
| global-route overflow | at most release 1.1's 30 tracks | 46 tracks (M4 28, M6 10, M2 8), 36 of them in the channel | missed (below) |
| wire length | at most release 1.1's 1.315 m | 1.304 m | met |
| cell area, without spares | no worse than release 1.3's 18,400 um2 | 18,251 um2 (18,348 with the spares) | met |
| placed standard cells, without spares | no worse than release 1.3's 100,844 | 98,796 (99,780 with the spares) | met |
| setup at SS | at least +20 ps | +44.3 ps func, +806.4 ps shift | met |
| hold at FF | at least +5 ps | +7.6 ps, both modes | met |
| power at the workload | at most 99.6 mW | 68.9 mW | met |
| hold buffers (`make hold-count`) | at most 4,571 | 3,426 | met |
| spare islands (`make check-spares`) | release 1.3's recipe; every cell within 40 um of each kind in its own region; at most 3% of cell area; FIXED, inputs tied, outputs open | 41 islands, worst reach 33.3 um, 0.53%, all 2,173 inputs on ties that each drive one, 820 outputs open; the emptied-tie fault is caught | met |
| abstract's pins (`make lef-pins`) | equal to release 1.3's | 911 pins, none differs; its three faults caught (r28) | met |
| views' read-back (`make views-check`) | equal to sign-off | equal in all four checks (+44.34 ps setup against +44.35, +7.60 ps hold); every port group of the models within 30 ps of flat timing (largest 13.0 ps); five faults caught (r28) | met |
| mutants on the RTL | at least 28 of 30 and 18 of 20 | 28 of 30, 18 of 20, the four survivors of release 1.3, proved equivalent at the bank's ports by `make formal` (run on the folded sources) | met |
| coverage | 100% and at least 99.6% | 100% and 99.6% | met |
| random-start reset runs on the routed netlist | pass, fault caught | 24 of 24 runs from 8 start states; with WINDOW bit 0's reset cut all 8 runs fail first on its read-back, and a copy that fails on another line does not count (r28) | met |
| equivalence of the routed netlist (`make eq-final`) | proved | EQUIVALENT | met |
| `make model`, `make formal` on the folded sources | pass | all 15 model runs pass (16 minutes); formal passes (57 minutes) | met |
| cell area, release 1.1's goal | at most 18,100 um2 | 18,251 um2 without the spares | missed (below) |
| placed cells, release 1.1's goal | at most 98,500 | 98,796 without the spares | missed (below) |
| no global-route overflow, release 1.1's goal | none | 46 tracks | missed (below) |

Every target of release 1.0 stays met:

| target of release 1.0 | specification | measured (r27) | state |
|---|---|---|---|
| core_clk at SS with OCV | 909 ps | +44.3 ps worst setup slack (func); +806.4 ps in shift | met |
| hold, every mode and corner | 0 | +7.6 ps worst (FF, both modes) | met |
| sustained rate | 1000 records per 1000 cycles | 1,638 (bench workload) | met, with conditions (below) |
| match latency | at most 10 clocks | 9 (bench latency) | met |
| die area | at most 60,139 um2 (frozen outline) | 60,139 um2, core 295.056 x 196.56 um | met |
| starting utilization | 58%, 1.5:1 | 57.79%, 1.5011:1 (own check) | met |
| final utilization | reported | 61.1% (cells, taps and macros over the core) | reported |
| placed instances | about 80,000 | 99,780 standard cells with 984 spares, 107,786 with taps and macros | above plan (doc/plan.rst, Size) |
| SLVT share | at most 28% | 3.7% of standard cells (own check) | met |
| M6 and M7 strap share | at most 30% | 14.4% and 9.1% (own check) | met |
| scan | 16 chains, lengths within one | 16 chains of 1,909 or 1,910 functional flops, 2 lockup latches, the 41 spare flops in none; shift simulation passes | met |
| clock trees | skew 80 ps, insertion 400 ps, balance 30 ps, port registers 45 ps | sign-off clock skew 48.0 ps, port-register skew 20.0 ps, clock-pin slew 25.6 ps at TT (limit 60); own check core_clk skew 42.4 ps, insertion at most 323.8 ps, means 297.1 and 308.7 ps | met |
| static IR drop | at most 3% | 1.29% | met |
| router DRC, KLayout DRC, LVS | none | 0 router violations, 0 DRC markers outside the stock rules, LVS clean (metal traced to every pin) | met |
| no shape on M8, M9, V7 to V9, Pad | none | none in final.gds (`make gds-check`) | met |
| coverage | 90% of lines and branches | 100% and 99.6% | met |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | met |

The overflow and release 1.1's two cell goals stay missed after eleven
placement attempts (runs/r26_placement_attempts.rst). The banks no longer
cross their memories, and the overflow moved from the memory pairs (2,139
tracks in release 1.3) to the channel: 36 of the 46 tracks lie on M4 and M2
at the mouths of the strips, where the feed broadcast and the results pass
the queue logic beside them. Capping the channel's density, sending the
results along their row and other densities did not take it below the 20 to
40 tracks by which the placer's draws differ; keeping the channel out of the
banks' start areas halved it. The best single figure of an attempt was 41
tracks, from another placer seed of the flow that was kept at 0.65 density,
which was not kept because the overflow moves by that much from draw to draw.
The cells are 296 and the area 151 um2 above release 1.1's goals; flip-flops
and logic are set by synthesis (runs/r13_gating.rst). Detailed routing closes
without a marker.

Open for release 1.5:

- Global-route overflow 46 tracks (release 1.1's 30 and no overflow are
  missed), cell area 18,251 um2 and placed cells 98,796 without the spares
  (release 1.1's 18,100 and 98,500 are missed), as above.
- The layout's overflow moves by 20 to 40 tracks with the placer's seed, so
  a change to the flow must be judged over several draws (runs/r26).
- Hold into the memories rests on their typical views and on two
  extractions that differ (r21); the routed stage pads memory inputs under
  12 ps on the router's extraction.
- The FREEZE latency is pinned by the bench at the default clock periods
  only, and a CONTROL write that straddles a core reset is not checked for
  its effect on counting (tb/README.rst, Release 1.4 bench).
- The random-start reset runs on the routed netlist are two-state and
  without cell delays, and cover eight start states (checks/README.rst).
- The simulator once lost part of a run's log during a random-start fault
  run; the check reads only the first error line (tools/README.rst).
- The sustained rate of banks/8 records per clock is stated only for WINDOW
  up to 2^18 and event times that advance at most 2^17 units in 4,096 cycles
  a feed (interface note, Throughput; review finding R24). The requirements
  give no such condition, and no rate was measured outside the reset window.
- The protocol model's restart and enable runs cover one restart of one
  feed and one disable at a time (model/README.rst).
- The placed cells stay above the plan's 80,000 (doc/plan.rst, Size).
- The LEF abstract has not been tried in a chip router. Its FF model gives
  `scan_in[1]` a hold slack of -0.5 ps in func, where flat timing gives
  +22.2 ps; the group is within the read-back's 30 ps, but a chip run on the
  model will report a hold miss there, and the cause was not traced
  (doc/integration.rst, Views).

What the sign-off run states it left out or estimated is as for release 1.3
(below): no sign-off DRC or LVS deck for the kit (the flow's KLayout deck ran
on 126 of 630 windows, and 105,575 markers in 13 stock rules were not
judged), the SRAM as a black box with typical timing only, 9,503 of 93,622
compare points of sign-off's own netlist comparison on random cycles (`make
eq-final` proves the whole netlist), power without glitches and static IR
drop, and one set of RC rules for both corners.

## Release 1.4

Release 1.4 adds a counter freeze. While CONTROL bit 2 (FREEZE) is 1 no
counter counts an event, so software can read the ten counters as one
snapshot, and REVISION becomes 2 (INFO reads 0x46520206). The change is a
metal-only ECO on release 1.3's routed database, built from 21 of its spare
cells: no cell is added, removed, moved or resized, fill included, and M6,
M7, V5 and V6 keep release 1.3's shapes, so only M1 to M5 and V1 to V4
change. `make` still rebuilds release 1.3 underneath, and the ECO is
`eco/eco2.tcl` with the RTL, bench and model changes as patches in `eco/`
(eco/README.rst in commit c0652a6; release 1.5 took them into the sources). The plan gives the change and how the ECO builds it
(doc/plan.rst, Release 1.4), the interface note the register and its timing
(doc/interface.rst, Registers), and the integration note what changed for
the chip (doc/integration.rst).

Release 1.4 is commit c0652a6. `make signoff SIGNOFF_RUN_FLAGS=--release`
from a clean checkout of that commit rebuilt release 1.3, signed it off, put
the ECO on it and signed that off: 31 of 31 steps passed in 121 minutes, and
both `signoff/frc.toml` and `signoff/frc_eco2.toml` ended in **SIGNOFF PASS**
(run r24, `runs/r24_release.rst`). Their record checks passed 17 of 17 each,
`frc` against r22's figures and `frc_eco2` against those of r23, the ECO's
recorded run (`runs/r23_eco.rst`). `signoff/pending` is empty. CI (`.ci/run`)
passed 19 of 19 in 28 minutes in a fresh clone of c0652a6 with an empty HOME.
The figures below are r24's, which equal r23's. Later commits change only
documents and records.

| target of release 1.4 | goal | measured (r24) | state |
|---|---|---|---|
| cells added, removed, resized, moved | 0 each | 0 each (sign-off `frozen`) | met |
| nets routed again | at most 300 | 58: the 57 whose pins changed and one neighbour | met |
| ports, pins, pin order, outline, base layers, clock tree | unchanged, FREEZE flop excepted | unchanged | met |
| M6, M7, V5, V6 (wires, vias, fill) | unchanged | unchanged; no net that the ECO changed had a wire there | met |
| setup at SS | at least +20 ps | +29.9 ps func, +801.7 ps shift | met |
| hold at FF | at least +5 ps | +7.75 ps, both modes | met |
| power at the workload | at most 99.6 mW | 69.7 mW | met |
| hold buffers (`make eco-hold-count`) | release 1.3's count | 4,562 | met |
| scan chains | 16, lengths within one, shift simulation through every chain | 16 chains; 2, 3 and 6 hold 1,910 flops and 13 hold 1,909; the shift simulation passes | met |
| spare check with the list of used spares | used spares on a functional load with an input off its tie; the rest tied, open, FIXED | 21 used, 963 untouched; faults caught | met |
| own checks that read the list | each passes and its fault fails | chain, scan-enable, scan trace, balance, chain file, clocks and random start pass, and their faults (FREEZE flop on its ties, SE tied, clock cut, left out of the chain file or list) fail | met |
| equivalence of the ECO's netlist (`make eco-eq-final`) | proved | EQUIVALENT, with the FREEZE flop under its register's name in the proof's copy | met |
| random-start reset runs on the ECO's routed netlist | pass, fault caught | 24 of 24 from 8 start states; the fault run fails all 8 | met |
| mutants on the patched copy | at least 28 of 30 and 18 of 20 | 28 of 30 and 18 of 20, the same four survivors as release 1.3 | met |
| coverage | 100% and 99.6% | 100% and 99.6% | met |
| abstract's pins (`make lef-pins`) | equal to release 1.3's | 911 pins, none differs | met |
| views' read-back (`make views-check`) | equal to the ECO's sign-off | equal in all four checks (+29.88 ps setup, +7.75 ps hold); every port group of the models within 30 ps of flat timing; five faults caught | met |

Every target of release 1.0 stays met as in release 1.3 (below), with the
figures unchanged: the worst setup and hold paths, the power, the IR drop
(1.35%), the clock skew (46.4 ps) and port skew (17.6 ps) are release 1.3's,
and the clock-pin slew rose from 24.2 to 24.5 ps at TT. 0 router and DRC
markers, LVS clean, and no shape on M8, M9 or their vias. Rate 1,638 and
latency 9 on the patched bench.

How the ECO is built (runs/r23_eco.rst):

- FREEZE is `spare_west_0_SDFHx1_0`, clocked from the output of CONTROL's
  clock gate, which also clocks bits 1:0. It is cut into chain 2 after
  CONTROL bit 1, and chain 2's second last flop moves to the head of chain 6
  in metal. Its SE comes from a spare BUFx4 on a full `scan_en` buffer, which
  hands it two of that buffer's loads.
- Seven counters are gated at their event (five AO21 and two OR4). The event
  nets of MATCHES, GAPS_EXPIRED and GAPS_EVICTED run on M6 and M7 from the
  merge, so those three are gated at their clock gate's enable (a NOR2 and an
  AO21 each) and their long nets are not touched.
- Read bit 2 takes CONTROL's new term through an OA21, read bit 8 loses
  INFO's term by a joined input of its AND5, and read bit 9 takes it through
  an INVx2 and a NAND2.
- The cells came from `spare_west_0` (16) and `spare_west_1` (5). Near the
  register block there are left two INVx2 and a BUFx4 for hold mends in
  `spare_west_1`, and 17 other gates and a flop in the two islands.
- The FREEZE flop's wire doubled the load of CONTROL's clock gate (1.21 to
  3.18 fF) and clocks the three flops 10.5 ps later at SS, where release
  1.3's plan had estimated under 1 ps.

Open for release 1.4:

- FREEZE's D has the least hold margin of the new paths, +12.0 ps on the
  router's extraction. Sign-off's worst hold is a bank register's (+7.75 ps),
  so FREEZE's D lies above it, but its own sign-off figure was not read.
- The proof of the ECO's netlist pairs the FREEZE flop by its register's
  name, which the proof's copy gives it; under the spare's name the proof
  ended undecided after 12 minutes.
- The spare check has no fault that empties a tie net in an island without
  used spares, so a tie left without loads by mistake would pass it (design
  review T7). Two tie nets of the used islands now hold no input.
- The FREEZE latency is pinned by the bench at the default clock periods
  only, and a CONTROL write that straddles a core reset is not checked for
  its effect on counting (the Release 1.4 bench section that eco/tb.patch added to
  tb/README.rst).
- The four mutant survivors are release 1.3's, with proofs in
  formal/README.rst that were not run again for release 1.4.
- Everything that release 1.3 left open stands (below), cell area, placed
  cells and overflow among it, since the base layers are release 1.3's.

## Release 1.3

Release 1.3 is a new base-layer revision. It carries release 1.2's register
change (a clear for each counter in COUNTER_CLEAR, REVISION 1 in INFO, which
reads 0x46520106) in `rtl/`, `tb/` and `model/`, and adds 41 islands of spare
cells, so that the next logic fix can be made in metal alone. The outline,
the memory places, the power grid, the pins and the clock structure are
release 1.1's. The plan derives the islands (doc/plan.rst, Spare cells), and
eco/README.rst in commit c0652a6 says how a metal-only ECO uses them.

Release 1.3 is commit 789057e. `make signoff SIGNOFF_RUN_FLAGS=--release`
from a clean checkout of that commit ended in **SIGNOFF PASS** with every own
check passing, 18 of 18 steps in 67 minutes (run r22, `runs/r22_release.rst`). Its record check
compared the run with the figures that the recorded run r20 wrote to
`runs/signoff.csv` and passed. r20 recorded the first layout of release 1.3,
before the pins were frozen to release 1.2's and a delay cell went in front
of one memory input (runs/r20_record.rst, runs/r21_pins_hold.rst), and every
figure of r22 lies within the record's band of it. A `--record` run on
r22's build then renewed `runs/signoff.csv` with the released layout's
figures (SIGNOFF PASS). `signoff/pending` is empty. The figures below are r22's. CI (`.ci/run`) passed 13 of 13 in 15
minutes in a fresh clone of 789057e with an empty HOME, the spare check
included.

| target of release 1.3 | goal | measured (r22) | state |
|---|---|---|---|
| setup at SS | at least +20 ps | +29.9 ps func, +801.7 ps shift | met |
| hold at FF | at least +5 ps | +7.7 ps, both modes | met |
| power at the workload | at most 99.6 mW | 69.7 mW | met |
| hold buffers (`make hold-count`) | at most 4,571 | 4,562 | met |
| spare reach, each kind, own region | within 40 um of every cell | worst 33.0 um (`make check-spares`) | met |
| spare area | at most 3% of the cell area | 96.8 um2, 0.53% | met |
| spare inputs tied, outputs open, islands FIXED | all | all 2,173 inputs on spare ties, 820 outputs open, 984 cells FIXED | met |
| abstract's pins (`make lef-pins`) | equal to release 1.2's | 911 pins, none differs; the pin stage places them from a table of release 1.2's abstract | met |
| views' read-back (`make views-check`) | within 1 ps of sign-off | equal to sign-off in all four checks (+29.88 ps setup, +7.75 ps hold), with one SDC for each mode and corner | met |
| random-start reset runs on the routed netlist | pass | 24 runs from 8 start states pass, and the fault run (core reset of WINDOW bit 0 cut) fails all 8 | met |
| mutants on the RTL | at least 28 of 30 and 18 of 20 | 28 of 30, 18 of 20; the four survivors proved equivalent at the bank's ports (`make formal`) | met |
| coverage | 100% and at least 99.6% | 100% and 99.6% | met |
| window gate's must-fail run in `make formal` | decided | decided: the mutant that loads the window copy on reset alone fails at step 7, in a bounded run that skips steps 0 to 6 (formal/README.rst) | met |
| cell area, without spares | at most 18,100 um2 | 18,400 um2 (18,497 with the spares) | missed |
| placed standard cells, without spares | at most 98,500 | 100,844 (101,828 with the spares) | missed |
| global-route overflow | none | 2,139 tracks (442 in a flow run of the same RTL without islands and with the placer's pins) | missed |

Every target of release 1.0 that was met stays met:

| target of release 1.0 | specification | measured (r22) | state |
|---|---|---|---|
| core_clk at SS with OCV | 909 ps | +29.9 ps worst setup slack (func); +801.7 ps in shift | met |
| hold, every mode and corner | 0 | +7.7 ps worst (FF, both modes) | met |
| sustained rate | 1000 records per 1000 cycles | 1,638 (bench workload) | met, with conditions (below) |
| match latency | at most 10 clocks | 9 (bench latency) | met |
| die area | at most 60,139 um2 (frozen outline) | 60,139 um2, core 295.056 x 196.56 um | met |
| starting utilization | 58%, 1.5:1 | 57.83%, 1.5011:1 (own check) | met |
| final utilization | reported | 61.4% (cells, taps and macros over the core) | reported |
| bank count | 6 to 8 | 6 | chosen from the first synthesis (r01 to r03) |
| placed instances | about 80,000 | 101,828 standard cells with 984 spares, 109,834 with taps and macros | above plan (doc/plan.rst, Size) |
| SLVT share | at most 28% | 4.5% of standard cells (own check) | met |
| M6 and M7 strap share | at most 30% | 14.4% and 9.1% (own check) | met |
| scan | 16 chains, lengths within one | 16 chains of 1,909 or 1,910 functional flops, 1 lockup latch, the 41 spare flops in none; shift simulation passes | met |
| clock trees | skew 80 ps, insertion 400 ps, balance 30 ps, port registers 45 ps | sign-off clock skew 46.4 ps, port-register skew 17.6 ps, clock-pin slew 24.2 ps at TT (limit 60); own check core_clk skew 44.6 ps, insertion at most 374.6 ps, means 345.0 and 352.1 ps | met |
| static IR drop | at most 3% | 1.35% | met |
| power at the workload | reported | 69.7 mW | reported |
| router DRC, KLayout DRC, LVS | none | 0 router violations, 0 DRC markers outside the stock rules, LVS clean (metal traced to every pin) | met |
| no shape on M8, M9, V7 to V9, Pad | none | none in final.gds | met |
| equivalence of the routed netlist | proved | equivalent (`make eq-final`) | met |
| coverage | 90% of lines and branches | 100% and 99.6% | met |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | met |
| protocol and pipeline models | every run passes | all 15 runs of `make model` pass on release 1.3's model; restart and enable runs cut down | met, cut down (model/README.rst) |

Release 1.1's three missed goals stay missed, and the overflow is far worse
than release 1.1's (18,373 um2, 99,781 cells and 30 tracks). The placement
follows the netlist, and the folded netlist put much of a bank's logic in its
neighbour's strip: in release 1.3's layout bank 4 has 1,451 registers in bank
5's strip against 1,287 in its own, and its wires cross the south pair of
memories on M6, where the overflow lies (x 175 to 200 um). The same happened
in the north row before the pins were frozen (runs/r19_spares.rst). A flow
run of the folded RTL without islands already had 442 tracks of overflow and
100,332 cells. One attempt at the cause, a region for each bank's registers,
made the overflow far worse and was not kept. Detailed routing closes without
a marker.

Open for release 1.3:

- Cell area (18,400 um2 without the spares), placed cells (100,844 without
  the spares) and global-route overflow (2,139 tracks) miss release 1.1's
  goals, as above, and all three are worse than release 1.1's. The wire
  length rose by 6.3% (1.398 m against 1.315 m).
- Hold into the memories rests on their typical views and on two
  extractions that differ: sign-off read one memory data pin 7.4 ps below
  the router (r21). The routed stage now pads memory inputs under 12 ps on
  the router's extraction, which was one pin in release 1.3. A larger gap on
  another layout would go unseen until sign-off.
- The hold-buffer budget has 9 buffers to spare (4,562 of 4,571).
- No metal-only ECO has been run on release 1.3. The spare flop's cost in
  skew and hold when a fix hangs it on a leaf is an estimate in the plan
  (Spare cells), and so is the claim that an island's INVx2 pair mends a hold
  miss.
- The counter latencies that the bench's clear-against-events case rests on
  are given in the interface note and were measured by a directed simulation
  that is not kept in the repository. The locked bench does not pin them
  (tb/README.rst, Limits).
- The random-start reset runs on the routed netlist are two-state and
  without cell delays, and cover eight start states (checks/README.rst).
- The sustained rate of banks/8 records per clock is stated only for WINDOW
  up to 2^18 and event times that advance at most 2^17 units in 4,096 cycles
  a feed (interface note, Throughput; review finding R24). The requirements
  give no such condition, and no rate was measured outside the reset window.
- The protocol model's restart and enable runs cover one restart of one
  feed and one disable at a time; the cases they leave out are listed in
  model/README.rst. The sweep-alias case cannot be forced at the ports and is
  covered only by the model.
- The placed cells stay above the plan's 80,000 (doc/plan.rst, Size).
- The LEF abstract has not been tried in a chip router.

What the sign-off run states it left out or estimated:

- The kit has no sign-off DRC deck: the flow's KLayout deck ran on 126 of
  the die's 630 windows, and 92,713 markers in 13 rules that stock blocks
  also break were not judged. The kit has no LVS deck either: the GDS's metal
  and vias were traced to every cell pin, and no device was extracted.
- The SRAM macro has no layout and only typical timing views: it is a black
  box of its LEF pins, paths through it are estimates with a 10% derate, and
  its power is the clock energy of its Liberty on each edge that reaches it
  and the 2 mW per macro that the limits give.
- Sign-off's own comparison of the routed netlist with the RTL proves the
  outputs, clocks, resets and macro inputs, but the next states of about
  9,500 registers rest on random runs of 20,000 cycles. `make eq-final`
  proves the whole netlist equal.
- Power comes from a run without cell delays, so glitch power is left out;
  the IR drop is static, with ideal supplies at the 70 M7 feed points.
- One set of RC rules serves the slow and the fast corner.

## Earlier releases

Each release stays buildable from its commit: `git checkout COMMIT` in a
clean clone, then `make signoff`. From release 1.5 on, the lock holds release
1.4's patched bench, so the lock check (`signoff lock`, and the `lock` step
of each sign-off run of `signoff/frc.toml`) at the commit of release 1.4 and
every earlier one finds `tb/` different from the lock and fails; the other
steps run as they did. Release 1.4's `signoff/frc_eco2.toml` reads the
patched copy of the bench that its make rules write, and whether its lock
step passes against today's lock was not tried.
Release 1.2's `signoff/frc_eco1.toml` reads the patched copy of the bench
that its make rules write, and whether its lock step passes was not tried.
No earlier release was rebuilt against today's lock.

| release | commit | what it is | release run |
|---|---|---|---|
| 1.6 | 6c16107 | new base layers with the first-time floor, the carries at the top of event time and the held write at a core reset, and the memory's check derates | r32, SIGNOFF PASS, 18 of 18 steps |
| 1.5 | 1f08bc9 | new base layers with each bank's logic in its own strip, and release 1.4's change in the RTL | r28, SIGNOFF PASS |
| 1.4 | c0652a6 | release 1.3's layout with FREEZE and REVISION 2 as a metal-only ECO on its spares | r24, SIGNOFF PASS for `frc` and `frc_eco2` |
| 1.3 | 789057e | new base layers with 41 spare-cell islands and release 1.2's change in the RTL | r22, SIGNOFF PASS |
| 1.2 | f298ef0 | release 1.1's layout with the register change as an ECO (27 cells) | r18, SIGNOFF PASS for `frc` and `frc_eco1` |
| 1.1 | 8170a26 | clock gating, hold and scan order | r16, SIGNOFF PASS |
| 1.0 | 4b89a6b | first release | r10, SIGNOFF PASS |

## Release 1.2

Release 1.2 is commit f298ef0. It added a clear for each counter to
COUNTER_CLEAR and a REVISION field to INFO, built as an ECO on release 1.1's
routed database: 27 cells added, 10 cells of the old clear tree reused, 73
nets routed again (run r17, `runs/r17_eco.rst`). The RTL, bench and model
changes were patches in `eco/`. `make signoff SIGNOFF_RUN_FLAGS=--release`
from a clean checkout of f298ef0 rebuilt release 1.1, signed it off, put the
ECO on it and signed that off, and both ended in **SIGNOFF PASS** (run r18,
`runs/r18_release.rst`): setup +38.8 ps at SS, hold +5.66 ps at FF, 69.1 mW,
99,808 cells and 18,376 um2, 4,171 hold buffers, 30 tracks of overflow,
mutants 28 of 30 and 18 of 20. Its open items that release 1.3 closes or
carries are listed above.

## Release 1.1

Release 1.1 is commit 8170a26. It gates the clocks that sign-off's power
report of release 1.0 showed running without need, and mends the layout
around them: the memories' clock gates are placed on the tree by their
measured delay, the scan chains follow the tree, and hold repair uses the
kit's delay cells and pads no end that already meets its margin (runs/ r13).
`make signoff SIGNOFF_RUN_FLAGS=--release` from a clean checkout of that
commit ended in **SIGNOFF PASS** with every own check passing (run r16,
`runs/r16_release.rst`), and the recorded run r15 at 040df5f passed too
(`runs/r15_record.rst`). `signoff/pending` is empty. The figures below are
r16's, which equal r15's. CI (`.ci/run`) passed 13 of 13 in 14 minutes in a
fresh clone of 2ff0d9e, which differs from the release commit only in
documents, with an empty HOME.

| target of release 1.1 | goal | measured (r16) | state |
|---|---|---|---|
| power at the workload (`power_mw`) | at most 99.6 mW | 69.1 mW (r10 104.9) | met |
| standard-cell area (`cell_area_um2`) | at most 18,100 um2 | 18,373 um2 (r10 18,657); best 18,305 in a flow run that broke the hold budget | missed |
| placed standard cells | at most 98,500 | 99,781 (r10 103,767); best 97,952 in a flow run with 290 tracks of overflow | missed |
| hold buffers (`make hold-count`) | at most 4,571 | 4,171 (r10 9,142) | met |
| global-route overflow | none over the adjusted capacity | 30 tracks (r10 24) | missed |
| setup at SS | at least +20 ps | +39.1 ps func, +809.5 ps shift | met |
| hold at FF | at least +5 ps | +5.7 ps, both modes | met |
| mutants | at or above r10 (29 of 30, 19 of 20) | 27 of 30, 18 of 20 | missed, above the limits' 26 and 14 |
| coverage | at or above r10 (100%, 99.6%) | 100% and 99.6% | met |
| match latency and rate | at most 10, at least 1,000 | 9 and 1,638 | met |
| views' read-back | within 1 ps of sign-off | equal in all four checks | met |

Every target of release 1.0 was still met in the frozen outline. What
limited the missed ones:

- Cell area and cell count: the flip-flops are 61% of the cell area
  (11,164 um2) and the logic 29% (5,417 um2), both set by synthesis. The
  changes of release 1.1 took 284 um2 and 3,986 cells off release 1.0, most
  of it in hold buffers, with 560 more clock tree buffers for the gated trees. Three attempts at the repairs' own cells
  (placement without its buffering, only its last pass, recovery after
  global route) gave no smaller layout that met the other targets (runs/ r13).
- Overflow: the banks spill past their memories into the neighbouring strip,
  and M6, the only east-west layer over a memory, is near capacity at every
  memory edge. Four attempts (fences, density, net weights, M6 straps cut
  over the memories) moved the overflow but did not clear it (runs/ r12).
  Detailed routing closes without a marker.
- Mutants: the new clock gates add three mutants that make a gate pass more
  edges, which change no port, and the draw also holds `c_older[6]` stuck at
  1, a case the locked bench does not reach (tb/README.rst, Limits).

## Release 1.0

Release 1.0 is commit 4b89a6b and stays buildable from it (`git checkout
4b89a6b`, then `make signoff`; its locked testbench and limits are those of
today's lock, and it was not rebuilt after r10). `make signoff SIGNOFF_RUN_FLAGS=--release`
from a clean checkout of that commit ended in SIGNOFF PASS (run r10,
`runs/r10_release.rst`), with setup +38.0 ps at SS, hold +9.9 ps at FF,
104.9 mW at the workload, 103,767 standard cells and 18,657 um2, 9,142 hold
buffers, 24 tracks of global-route overflow, and mutants 29 of 30 and 19 of
20. CI passed 13 of 13 in 19 minutes in a fresh clone of that commit.

## RTL freeze

The RTL was first frozen at 0d49e58, whose netlist set the outline: a core
of 295.056 x 196.56 um and a die of 299.376 x 200.88 um (60,139 um2), which
the flow keeps (`outline_frozen` in flow/settings.tcl) and the limits hold
as a goal. The freeze was declared again at 966c187, because three protocol
runs of the model failed on event-time rules that the specification had
left open. The rules were settled in b2ee28d and reviewed in e6b4a4f, and
966c187 changed only the simulation-only arming of the bank assertions. The
freeze was declared again at e7f55d4 for release 1.1, with sign-off's power
report of release 1.0 as the reason (runs/r10_power.rst, runs/README.rst).
The freeze was declared again at e2679c5 for release 1.3, with release
1.2's signed-off register change as the reason: that commit applies release
1.2's patches to `rtl/`, `tb/` and `model/` and changes nothing else.
The freeze was declared again at 9fdbc42 for release 1.5, with release
1.4's signed-off counter freeze as the reason: that commit applies release
1.4's patches to `rtl/`, `tb/` and `model/`, and takes the ECO's script and
rules out.
The freeze was declared again at 5713f8b for release 1.6, with three
defects of release 1.5 as the reason, each shown by a bench run that fails
on release 1.5 (`floor_recovery`, `event_time_top`, `reset_write`), and
two faults of the mends' first revision found by review (doc/design_review.rst,
V1 and V3). The RTL commits between are 3c96664, a7009e4, 7e8112e and
5713f8b.
The outline stays as frozen. An RTL change after the freeze needs a reason
from a report, a review or a failing test.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (the specification with floorplan and clocking), the interface note, the design review table and integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the kit's SRAM and clock gate |
| `tb/` | the self-checking testbench, twelve runs |
| `eco/` | scripts, patches and sign-off configurations of release 1.2's and release 1.4's ECOs, kept as they ran at f298ef0 and c0652a6; neither make nor CI reads them |
| `formal/` | the induction proofs that the bank's surviving mutants are equivalent at its ports, and the runs that must fail |
| `model/` | Python reference model, queue sizing and two Murphi models (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout stages from floorplan to GDS, and the GDS merge |
| `platform/` | the seven-layer technology set-up, made from the installed kit at build time |
| `checks/` | own checks: floorplan, bank split, scan shift, reset, layout and clock targets, spare cells, random start, GDS layers, route gate, abstract pins |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The project needs the `signoff` command, which is the project's sign-off,
the ASAP7 platform under `$FLOW_HOME`, and the tools that `tools/README.rst`
lists with their versions.

The test command is

    make ci

It runs `signoff run signoff/frc.toml --only lock,design,bench`, the
mutation check and the coverage check, the technology set-up and its tests, synthesis, the
equivalence check of the netlist against the RTL, the early sign-off on the
netlist, the layout flow through detailed routing to GDS, the early sign-off
on the placed layout, the floorplan, scan and bank-split checks, the route gate
(router markers or negative slack that `signoff/pending` does not list), the
GDS layer check, the equivalence check of the routed netlist and the own
checks of the routed layout, the spare-cell check among them. The model's
tests, FREEZE's among them, run with the technology set-up's. Each step runs
even when an earlier one fails, and the last line reads `N passed, N
failed`.
`.ci/run` installs what CI needs and calls it.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the
own checks with their fault sets (`make checks`, `make checks-faults`), the
hold-buffer budget (`make hold-count`), the random-start bench on the RTL
(`make bench-random-start`) and on the routed netlist with its fault run
(`make final-random-start`, `make final-random-start-fault`), and the whole
`signoff run` of `signoff/frc.toml` into `build/signoff-full`. Last come
the views' read-back against that sign-off and its faults (`make
views-check`, `make views-faults`) and the abstract's pins against release
1.2's, which every later release keeps, from a pin table in
`flow/pins_release12.txt` (`make lef-pins`). `SIGNOFF_RUN_FLAGS` passes
`--record` or `--release` to the sign-off run.

`make views` builds the hand-off views from the routed layout into
`build/flow/views`: the merged GDS, the LEF abstract, Liberty models of
`func` at SS and FF and of `shift` at SS, the routed netlist with and without
physical cells, the SPEF and each mode's SDC. doc/integration.rst describes
them for the chip team.

Other targets: `make synth`, `make place`, `make route`, `make gds`,
`make overview` (the picture above), `make routed-picture`,
`make spare-picture`, `make check-spares`, `make eq`,
`make eq-final`, `make checks`, `make formal`, and `make model` (the last two
outside CI; `make formal` took 54 minutes on a shared machine and `make model` about 15).
