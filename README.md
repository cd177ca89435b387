# Hoarfrost-FRC

Hoarfrost-FRC is the direct-versus-consolidated feed reconciler of a market
surveillance ASIC. It takes normalized trade and quote records from a venue's
direct feed and from the consolidated tape on two 256-bit AXI4-Stream inputs,
pairs the two copies of each event by type, instrument, price and size within
a programmable window of event time, and reports matches and gaps on one
256-bit AXI4-Stream output. Pending records sit in six banks of two
256 x 128 SRAM ways. The block is one flat level, `frc`, in ASAP7 at 1.1 GHz
on a seven-layer stack (M1 to M7).

![routed layout](doc/frc_routed.png)

Routed layout at commit 96bd955 (runs/ r07): wiring on M2 to M5 with the
twelve SRAM macros in two rows, the ingress strip on the west and the merge
strip on the east. M6 and M7 are hidden.

## Status

The block has been routed to GDS and taken through the whole sign-off in both
modes (`func` and `shift`). **The whole run ends in SIGNOFF PASS**: 28 checks
passed, 5 were not applicable (no frozen placement, no antenna rules in the
kit, no rebuilt view, no hardened block, no fault entries), and no item is
pending. The RTL is frozen (below). Figures come from the sign-off run r07 at
commit 96bd955 (`build/signoff-r4`, recorded in `runs/signoff.csv`) unless
another run is named. The run before it (r06, fd42cd5, without the scan
reorder) also passed.

| target | specification | measured | state |
|---|---|---|---|
| core_clk at SS with OCV | 909 ps | +46.6 ps worst setup slack (func, SS); +848 ps in shift | met |
| hold, every mode and corner | 0 | +9.9 ps worst (FF, both modes) | met |
| sustained rate | 1000 records per 1000 cycles | 1,605 (bench workload) | met |
| match latency | at most 10 clocks | 9 (bench latency) | met |
| starting utilization | 58%, 1.5:1 | 58.21%, core 295.056 x 196.56 um | met, frozen |
| final utilization | reported | 61.7% (cells, taps and macros over the core) | reported |
| bank count | 6 to 8 | 6 | chosen from the first synthesis (r01 to r03) |
| placed instances | about 80,000 | 103,681 cells without taps and fill, about 7,400 of them hold buffers | above plan |
| SLVT share | at most 28% | 4.4% of standard cells (own check) | met |
| M6 and M7 strap share | at most 30% | 14.4% and 9.1% (own check) | met |
| scan | 16 chains, lengths within one | 16 chains of 1,909 or 1,910, 3 lockup latches; shift simulation passes | met |
| clock trees | skew 80 ps, insertion 400 ps, balance 30 ps, port registers 45 ps | core_clk skew 31.4 ps, insertion at most 326.1 ps; cfg_clk skew 2.3 ps; means 311.0 and 304.6 ps; port registers within 12.0 ps (own check); clock-pin slew 56.0 ps at TT (sign-off, limit 60) | met |
| static IR drop | at most 3% | 1.64% | met |
| power at the workload | reported | 102.7 mW | reported |
| router DRC, KLayout DRC, LVS | none | 0 router violations, 0 DRC markers outside the stock rules, LVS clean (metal traced to every pin) | met |
| no shape on M8, M9, V7 to V9, Pad | none | none in final.gds | met |
| equivalence of the routed netlist | proved | equivalent, full proof (`make eq-final`) | met |
| coverage | 90% of lines and branches | 100% and 99.6% | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | met |

Open items, each with its reason, are in `signoff/pending`, which is empty.

What the sign-off run states it left out or estimated:

- The kit has no sign-off DRC deck: the flow's KLayout deck ran on 126 of the
  die's 630 windows, and 95,154 markers in 13 rules that stock blocks also
  break were not judged. The kit has no LVS deck either: the GDS's metal and
  vias were traced to every cell pin, and no device was extracted.
- The SRAM macro has no layout and only typical timing views: it is a black
  box of its LEF pins, paths through it are estimates with a 10% derate, and
  its power is the 2 mW per macro that the limits give.
- Its own equivalence check rests 9,591 of 93,644 compare points on random
  cycles; `make eq-final` proves the routed netlist in full.
- Power comes from a run without cell delays, so glitch power is left out; the
  IR drop is static, with ideal supplies at the 70 M7 feed points.
- One set of RC rules serves the slow and the fast corner.

Known weaknesses:

- Hold repair still adds about 7,400 buffers, after the scan chains are
  reordered by clock leaf; the placed cells (103,681) stay above the plan's
  80,000, since the 30,558 flops alone are over a third of them.
- Global route ends with 7,622 tracks over the adjusted capacity (2.9% of the
  die, none over the raw capacity), mostly on M6; detailed routing closes
  without a marker.
- The older-than test between two entries can wrap when the feeds run more
  than a sweep's step ahead of the ager (Hoarfrost-FRC plan, Event time).
- Bank assertions fire before reset in the simulator's random-start mode.
- Three Murphi protocol runs fail on rules the specification has still to
  settle (model/README.rst).
- One mutant survives (the w_clear_bypass reset condition), which changes no
  port behaviour (tb/README.rst, Limits).

## RTL freeze

The RTL is frozen at commit 0d49e58. Its netlist (85,600 cells) at 58%
starting utilization and 1.5:1 gave a core of 295.056 x 196.56 um and a die of
299.376 x 200.88 um, 60,139 um2, which the flow now keeps
(`outline_frozen` in flow/settings.tcl). After the freeze an RTL change needs
a reason from a report, a review or a failing test.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (the specification with floorplan and clocking), the interface note, the design review table and integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the kit's SRAM and clock gate |
| `tb/` | the self-checking testbench, twelve runs |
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
own checks with their fault sets (`make checks`, `make checks-faults`), and
then the whole `signoff run` into `build/signoff-full`. Other targets:
`make synth`, `make place`, `make route`, `make gds`, `make routed-picture`,
`make eq`, `make eq-final`, `make checks`, and `make model` (outside CI).
