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

The routed layout of release 1.1, which release 1.2 keeps: the twelve SRAM
macros by bank (B) and way (W) in two rows, the placed standard cells in grey, the VDD and VSS feed
columns on M7 in orange, and the pins by edge with their counts
(`make overview`).

## Release 1.2

Release 1.2 adds a clear for each counter to COUNTER_CLEAR (bits 1 to 10,
each under its byte strobe) and a REVISION field to INFO, which reads
0x46520106 (interface note, Registers). It is built as an ECO on release
1.1's routed database, not as a new implementation: `make` rebuilds release
1.1's layout from the frozen RTL, constraints and flow scripts, and
`make eco` then changes it by a script that works by query (eco/README.rst).
The RTL, bench and model changes are patches in `eco/` that `make eco-src`
applies to a copy. The ECO added 27 cells and reused 10 cells of the old
counter clear tree, moved and removed none, took 35 fill cells out from
under the new cells, and routed 73 nets again (run r17,
`runs/r17_eco.rst`). Its sign-off configuration is `signoff/frc_eco1.toml`,
with the locked limits, the patched design and bench, and a `[frozen]`
table against release 1.1's routed layout.

Release 1.2 is commit f298ef0. `make signoff SIGNOFF_RUN_FLAGS=--release`
from a clean checkout of that commit rebuilt release 1.1, signed it off,
put the ECO on it and signed that off: both configurations ended in
**SIGNOFF PASS** with their record checks passing, and all 28 steps passed
in 111 minutes (run r18, `runs/r18_release.rst`). The recorded run r17 at
2bb2903 (`signoff run signoff/frc_eco1.toml --record`, `runs/r17_eco.rst`)
also passed and wrote the `frc_eco1` rows of `runs/signoff.csv`.
`signoff/pending` is empty. The figures below are r18's, which equal r17's
but for the mutants. CI (`.ci/run`) passed 18 of 18 in 25 minutes in a
fresh clone of f298ef0 with an empty HOME, the ECO stage with its route
gate and equivalence check included.

| target of the ECO | goal | measured (r18) | state |
|---|---|---|---|
| standard cells added, fill aside | at most 100 | 27 | met |
| start cells moved or removed, fill aside | none | none (35 fill cells under new cells removed) | met |
| nets routed again | at most 1,000 | 73 | met |
| `equiv` against the patched copy's synthesis, `rtl` against the patched RTL | pass | pass | met |
| routed netlist against the patched RTL (`make eco-eq-final`) | equivalent | equivalent | met |
| setup at SS | at least +20 ps | +38.8 ps func, +809.5 ps shift | met |
| hold at FF | at least +5 ps | +5.7 ps, both modes | met |
| power at the workload | at most 99.6 mW | 69.1 mW | met |
| IR drop, slews, skews | the limits | 1.22%, clock-pin slew 26.8 ps, clock skew 67.6 ps, port skew 29.6 ps | met |
| router and DRC markers, LVS, M8 and M9 | none, clean, no shape | 0 and 0, clean, no shape | met |
| scan chains and shift simulation | pass | pass (`make eco-checks`) | met |
| random-start reset runs on the ECO's netlist | pass | 24 runs from 8 start states pass | met |
| hold buffers | at most 4,571 | 4,171 | met |
| mutants on the patched RTL | at least 27 of 30 and 18 of 20, every survivor tested or proved | 28 of 30 and 18 of 20 (27 of 30 in r17, before the `c_older[6]` case); the four survivors proved equivalent at the bank's ports (`make formal`) | met |
| coverage | 100% and 99.6% | 100% and 99.6% | met |
| views' read-back | within 1 ps of the ECO's sign-off | equal in all four checks | met |
| abstract's pins | equal to release 1.1's | 911 pins, none differs (`make lef-pins`) | met |

The locked bench fails on the patched RTL only where the change shows: the
INFO reads and the counter reads after the write of 0xFFFFFFFE
(tb/README.rst, Release 1.2 bench). The bench patch also holds the case
that catches release 1.1's survivor `c_older[6]` stuck at 1, which the
ports can reach (formal/README.rst). The four mutants that still survive
are gate and read-enable mutants in the bank that change no port, and
`make formal` proves each equivalent at the bank's ports. The targets that release 1.1 missed
are not targets of the ECO, which can only add to them: cell area 18,376
um2, 99,808 placed cells and 30 tracks of global-route overflow (the ECO
routes in detail only).

Open for release 1.2:

- The ECO removed no cell, so two small inverters of the old clear tree
  stay in place without loads (`rebuffer9111`, `_086428_`).
- The clear against a train of events in the bench rests on this RTL's
  counter latencies, which the interface note does not give
  (tb/README.rst, Release 1.2 bench).
- The random-start reset runs on the ECO's netlist are two-state and
  without cell delays, and cover eight start states (checks/README.rst).
- `make formal` has no confirmed must-fail run for the window gate's set-up
  (formal/README.rst). Its proofs cover `scan_en` low only.
- The ECO's worst new paths have +204.8 ps of setup and +32.8 ps of hold in
  the router's timing. The cfg_clk to core_clk setup slack from
  `write_strobe[0]` fell from +238.1 to +184.3 ps, because that flop now
  drives seven of the selects (r17).
- `make model` was not run on the patched model; its Python tests were
  (`tests/test_model_release12.py`).
- Everything listed as open for release 1.1 below stands.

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

Every target of release 1.0 in the table below is still met in the frozen
outline. What limits the missed ones:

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

| target of release 1.0 | specification | measured (r16) | state |
|---|---|---|---|
| core_clk at SS with OCV | 909 ps | +39.1 ps worst setup slack (func); +809.5 ps in shift | met |
| hold, every mode and corner | 0 | +5.7 ps worst (FF, both modes) | met |
| sustained rate | 1000 records per 1000 cycles | 1,638 (bench workload) | met, with conditions (below) |
| match latency | at most 10 clocks | 9 (bench latency) | met |
| die area | at most 60,139 um2 (frozen outline) | 60,139 um2, core 295.056 x 196.56 um | met |
| starting utilization | 58%, 1.5:1 | 57.83%, 1.5011:1 (own check) | met |
| final utilization | reported | 61.1% (cells, taps and macros over the core) | reported |
| bank count | 6 to 8 | 6 | chosen from the first synthesis (r01 to r03) |
| placed instances | about 80,000 | 99,781 standard cells, 107,787 with taps and macros | above plan (doc/plan.rst, Size) |
| SLVT share | at most 28% | 5.4% of standard cells (own check) | met |
| M6 and M7 strap share | at most 30% | 14.4% and 9.1% (own check) | met |
| scan | 16 chains, lengths within one | 16 chains of 1,909 or 1,910, 1 lockup latch; shift simulation passes | met |
| clock trees | skew 80 ps, insertion 400 ps, balance 30 ps, port registers 45 ps | sign-off clock skew 67.6 ps, port-register skew 29.6 ps, clock-pin slew 26.8 ps at TT (limit 60); own check core_clk skew 43.7 ps, insertion at most 366.5 ps, means 335.6 and 330.2 ps | met |
| static IR drop | at most 3% | 1.22% | met |
| power at the workload | reported | 69.1 mW | reported |
| router DRC, KLayout DRC, LVS | none | 0 router violations, 0 DRC markers outside the stock rules, LVS clean (metal traced to every pin) | met |
| no shape on M8, M9, V7 to V9, Pad | none | none in final.gds | met |
| equivalence of the routed netlist | proved | equivalent (`make eq-final`) | met |
| coverage | 90% of lines and branches | 100% and 99.6% | met |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | met |
| protocol and pipeline models | every run passes | every run of `make model` passes, restart and enable runs cut down; not run again on 1.1, whose RTL change leaves the protocol as it was | met at 1.0, cut down (model/README.rst) |

Open, with figure and cause:

- Cell area (18,373 um2), placed cells (99,781) and global-route overflow
  (30 tracks) miss the goals of release 1.1, and the mutant figures fall
  short of release 1.0's, as above.
- The sustained rate of banks/8 records per clock is stated only for WINDOW
  up to 2^18 and event times that advance at most 2^17 units in 4,096 cycles
  a feed (interface note, Throughput; review finding R24). The requirements
  give no such condition, and no rate was measured outside the reset window.
- Control mutants that survive: the gates' test pin and reset term (above),
  and the read enable raised in every idle cycle, all three proved
  equivalent at the bank's ports by `make formal`. Release 1.0's survivor on the
  ager's `age_due` is not in this draw, and the reason it survives stands
  (tb/README.rst, Limits).
- The protocol model's restart and enable runs cover one restart of one
  feed and one disable at a time; the cases they leave out are listed in
  model/README.rst. The sweep-alias case cannot be forced at the ports and is
  covered only by the model.
- Hold at FF has 0.7 ps above its goal of +5 ps. The flow read 1.5 ps more
  than sign-off.
- The placed cells stay above the plan's 80,000 (doc/plan.rst, Size).
- The LEF abstract has not been tried in a chip router.

What the sign-off run states it left out or estimated:

- The kit has no sign-off DRC deck: the flow's KLayout deck ran on 126 of
  the die's 630 windows, and 93,178 markers in 13 rules that stock blocks
  also break were not judged. The kit has no LVS deck either: the GDS's metal and vias
  were traced to every cell pin, and no device was extracted.
- The SRAM macro has no layout and only typical timing views: it is a black
  box of its LEF pins, paths through it are estimates with a 10% derate, and
  its power is the clock energy of its Liberty on each edge that reaches it
  and the 2 mW per macro that the limits give.
- Sign-off's own comparison of the routed netlist with the RTL proves the
  outputs, clocks, resets and macro inputs, but the next states of about
  9,500 of 30,559 registers rest on 64 random runs of 20,000 cycles, as in
  release 1.0. `make eq-final` proves the whole netlist equal.
- Power comes from a run without cell delays, so glitch power is left out;
  the IR drop is static, with ideal supplies at the 70 M7 feed points.
- One set of RC rules serves the slow and the fast corner.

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
The outline stays as frozen. An RTL change after the freeze needs a reason
from a report, a review or a failing test.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (the specification with floorplan and clocking), the interface note, the design review table and integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the kit's SRAM and clock gate |
| `tb/` | the self-checking testbench, twelve runs |
| `formal/` | the induction proofs that the bank's surviving mutants are equivalent at its ports, and the runs that must fail |
| `eco/` | release 1.2: the register change as patches, the ECO on release 1.1's routed database and its make rules |
| `model/` | Python reference model, queue sizing and two Murphi models (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout stages from floorplan to GDS, and the GDS merge |
| `platform/` | the seven-layer technology set-up, made from the installed kit at build time |
| `checks/` | own checks: floorplan, scan shift, reset, layout and clock targets, GDS layers, route gate |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The project needs the `signoff` command, which is the project's sign-off,
the ASAP7 platform under `$FLOW_HOME`, and the tools that `tools/README.rst`
lists with their versions.

The test command is

    make ci

It runs `signoff run signoff/frc.toml --only lock,design,bench` and the
mutation check, the technology set-up and its tests, synthesis, the
equivalence check of the netlist against the RTL, the early sign-off on the
netlist, the layout flow through detailed routing to GDS, the early sign-off
on the placed layout, the floorplan and scan target checks, the route gate
(router markers or negative slack that `signoff/pending` does not list), the
GDS layer check, the equivalence check of the routed netlist and the own
checks of the routed layout. For release 1.2 it then runs the patched
copy's bench and mutants (`signoff/frc_eco1.toml`), the tests of the
patched model, the synthesis of the patched copy, the ECO on the layout
that CI has just routed, its route gate and the equivalence check of its
netlist against the patched RTL. Each step runs even when an earlier one
fails, and the last line reads `N passed, N failed`. `.ci/run` installs what
CI needs and calls it.

`make signoff` rebuilds every result from a clean checkout to GDS, runs the
own checks with their fault sets (`make checks`, `make checks-faults`), the
hold-buffer budget (`make hold-count`), the random-start bench
(`make bench-random-start`) and the whole `signoff run` of release 1.1 into
`build/signoff-full`. It then builds release 1.2: the patched copy
(`make eco-src`), its synthesis (`make eco-synth`), the ECO (`make eco`),
the GDS layer check, the equivalence check, the route gate and the own
checks with their faults on the ECO's layout, the random-start reset bench
on the ECO's netlist (`make eco-bench-random-start`) and the whole
`signoff run signoff/frc_eco1.toml` into `build/signoff-eco-full`. Last come
the views' read-back against the ECO's sign-off reports and its faults
(`make views-check`, `make views-faults`) and the abstract's pins against
release 1.1's (`make lef-pins`). `SIGNOFF_RUN_FLAGS` passes `--record` or
`--release` to both sign-off runs. eco/README.rst describes the ECO.

`make views` builds release 1.2's hand-off views from the ECO's layout into
`build/eco/layout/views`: the merged GDS, the LEF abstract, Liberty models of
`func` at SS and FF and of `shift` at SS, the routed netlist with and without
physical cells, the SPEF and each mode's SDC (`make views
VIEWS_FROM=build/flow` gives release 1.1's). doc/integration.rst describes
them for the chip team.

Other targets: `make synth`, `make place`, `make route`, `make gds`,
`make overview` (the picture above), `make routed-picture`, `make eco-bench`,
`make eco-mutants`, `make eco-picture`, `make eq`,
`make eq-final`, `make checks`, `make formal`, and `make model` (the last two
outside CI; `make formal` took 54 minutes on a shared machine and `make model` about 15).
