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

The routed layout of release 1.0: the twelve SRAM macros by bank (B) and way
(W) in two rows, the placed standard cells in grey, the VDD and VSS feed
columns on M7 in orange, and the pins by edge with their counts
(`make overview`).

## Release 1.0

Release 1.0 is commit 4b89a6b. `make signoff SIGNOFF_RUN_FLAGS=--release`
from a clean checkout of that commit rebuilt everything, passed the own
checks and ended the whole sign-off in both modes (`func` and `shift`) with
**SIGNOFF PASS** (run r10, `runs/r10_release.rst`). `signoff/pending` is
empty. The figures below are r10's. They equal those of the recorded run r09 at
c41d74f to the last digit, and r10's record check passed on all 17 figures
of `runs/signoff.csv`. CI passed 13 of 13 in 19 minutes in a fresh clone of
the release commit.

| target | specification | measured | state |
|---|---|---|---|
| core_clk at SS with OCV | 909 ps | +38.0 ps worst setup slack (func); +830.7 ps in shift | met |
| hold, every mode and corner | 0 | +9.9 ps worst (FF, both modes) | met |
| sustained rate | 1000 records per 1000 cycles | 1,638 (bench workload) | met, with conditions (below) |
| match latency | at most 10 clocks | 9 (bench latency) | met |
| die area | at most 60,139 um2 (frozen outline) | 60,139 um2, core 295.056 x 196.56 um | met |
| starting utilization | 58%, 1.5:1 | 57.73%, 1.5011:1 (own check) | met |
| final utilization | reported | 61.6% (cells, taps and macros over the core) | reported |
| bank count | 6 to 8 | 6 | chosen from the first synthesis (r01 to r03) |
| placed instances | about 80,000 | 103,767 standard cells, 111,773 with taps and macros | above plan (doc/plan.rst, Size) |
| SLVT share | at most 28% | 5.4% of standard cells (own check) | met |
| M6 and M7 strap share | at most 30% | 14.4% and 9.1% (own check) | met |
| scan | 16 chains, lengths within one | 16 chains of 1,908 or 1,909, 1 lockup latch; shift simulation passes | met |
| clock trees | skew 80 ps, insertion 400 ps, balance 30 ps, port registers 45 ps | core_clk skew 30.2 ps, insertion at most 337.6 ps; cfg_clk skew 2.9 ps; means 322.4 and 325.4 ps; port registers within 7.9 ps (own check); clock-pin slew 50.2 ps at TT (sign-off, limit 60) | met |
| static IR drop | at most 3% | 2.05% | met |
| power at the workload | reported | 104.9 mW | reported |
| global-route overflow | none | 24 tracks over the adjusted capacity, none over raw | open |
| router DRC, KLayout DRC, LVS | none | 0 router violations, 0 DRC markers outside the stock rules, LVS clean (metal traced to every pin) | met |
| no shape on M8, M9, V7 to V9, Pad | none | none in final.gds | met |
| equivalence of the routed netlist | proved | equivalent, full proof (`make eq-final`) | met |
| coverage | 90% of lines and branches | 100% and 99.6% | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | met; one fewer control mutant than r07 (below) |
| protocol and pipeline models | every run passes | every run of `make model` passes, restart and enable runs cut down | met, cut down (model/README.rst) |

Closed in this release: the event-time rules that the model broke are
settled in the interface note and the RTL (the RTL freeze was declared again
at 966c187 for that reason), and a fresh review of them gave five findings,
each fixed with a test (doc/design_review.rst, R21 to R25). The bank
assertions run from a random start state (`make bench-random-start`). The
survivor on `w_clear_bypass` is proved equivalent at the bank's ports by
induction (`make formal`). Global-route overflow fell from 7,622 to 24 tracks
(runs/ r08). The hand-off views build and read back (`make views`,
`make views-check`, doc/integration.rst).

Open, with figure and cause:

- Global route ends 24 tracks over the adjusted capacity, against a goal of
  none. They lie at the pin edges of the memories next to the channel, where
  only M6 runs east-west over a memory. Three fixes at their cause were made
  on the final netlist (runs/ r08); detailed routing closes without a marker.
- The sustained rate of banks/8 records per clock is stated only for WINDOW
  up to 2^18 and event times that advance at most 2^17 units in 4,096 cycles
  a feed (interface note, Throughput; review finding R24). The requirements
  give no such condition, and no rate was measured outside the reset window.
- One control mutant survives: the ager taking its forced slot more often.
  The interface note bounds neither the ager's share of slots nor a bank's
  rate, so no port test can fail it (tb/README.rst, Limits).
- The protocol model's restart and enable runs cover one restart of one
  feed and one disable at a time; the cases they leave out are listed in
  model/README.rst. The sweep-alias case cannot be forced at the ports and is
  covered only by the model.
- Hold repair adds 9,142 buffers, and the placed cells stay above the plan's
  80,000 (doc/plan.rst, Size).
- The LEF abstract has not been tried in a chip router.

What the sign-off run states it left out or estimated:

- The kit has no sign-off DRC deck: the flow's KLayout deck ran on 126 of
  the die's 630 windows, and 93,038 markers in 13 rules that stock blocks
  also break were not judged. The kit has no LVS deck either: the GDS's metal and vias
  were traced to every cell pin, and no device was extracted.
- The SRAM macro has no layout and only typical timing views: it is a black
  box of its LEF pins, paths through it are estimates with a 10% derate, and
  its power is the 2 mW per macro that the limits give.
- Power comes from a run without cell delays, so glitch power is left out;
  the IR drop is static, with ideal supplies at the 70 M7 feed points.
- One set of RC rules serves the slow and the fast corner.

## RTL freeze

The RTL was first frozen at 0d49e58, whose netlist set the outline: a core
of 295.056 x 196.56 um and a die of 299.376 x 200.88 um (60,139 um2), which
the flow keeps (`outline_frozen` in flow/settings.tcl) and the limits hold
as a goal. The freeze was declared again at 966c187, because three protocol
runs of the model failed on event-time rules that the specification had
left open. The rules were settled in b2ee28d and reviewed in e6b4a4f, and
966c187 changed only the simulation-only arming of the bank assertions. The
outline stays as frozen. An RTL change after the freeze needs a reason from a
report, a review or a failing test.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (the specification with floorplan and clocking), the interface note, the design review table and integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the kit's SRAM and clock gate |
| `tb/` | the self-checking testbench, twelve runs |
| `formal/` | the induction proof that the bank's surviving mutant is equivalent at its ports |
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
checks of the routed layout. Each step runs even when an earlier one fails,
and the last line reads `N passed, N failed`. `.ci/run` installs what CI needs
and calls it.

`make signoff` rebuilds every result from a clean checkout to GDS, runs the
own checks with their fault sets (`make checks`, `make checks-faults`), the
random-start bench (`make bench-random-start`), the views' read-back and its
faults (`make views-check`, `make views-faults`), and then the whole
`signoff run` into `build/signoff-full`. `SIGNOFF_RUN_FLAGS` passes
`--record` or `--release` to that run.

`make views` builds the hand-off views into `build/flow/views`: the merged
GDS, the LEF abstract, Liberty models of `func` at SS and FF and of `shift` at
SS, the routed netlist with and without physical cells, the SPEF and each
mode's SDC. doc/integration.rst describes them for the chip team.

Other targets: `make synth`, `make place`, `make route`, `make gds`,
`make overview` (the picture above), `make routed-picture`, `make eq`,
`make eq-final`, `make checks`, `make formal`, and `make model` (the last two
outside CI, about 7 and 15 minutes).
