# Hoarfrost-FRC

Hoarfrost-FRC is the direct-versus-consolidated feed reconciler of a market
surveillance ASIC. It takes normalized trade and quote records from a venue's
direct feed and from the consolidated tape on two 256-bit AXI4-Stream inputs,
pairs the two copies of each event by type, instrument, price and size within
a programmable window of event time, and reports matches and gaps on one
256-bit AXI4-Stream output. Pending records sit in six banks of two
256 x 128 SRAM ways. The block is one flat level, `frc`, in ASAP7 at 1.1 GHz
on a seven-layer stack (M1 to M7).

![placed layout](doc/frc_placed.png)

Placed layout at commit 00fef17 (runs/ r04): cell density, with the twelve
SRAM macros in two rows and the channel between them.

## Status

The block is **not signed off**. It has been taken from RTL through
placement at full size. Clock tree, routing, GDS and the whole sign-off run
have not been done yet. Figures below come from the CI flow run at commit
ffe33df unless a run is named.

| target | specification | measured | state |
|---|---|---|---|
| core_clk at SS with OCV | 909 ps | +47.8 ps worst setup slack after placement and repair, ideal clocks | placed only |
| sustained rate | 1000 records per 1000 cycles | 1,605 (bench workload, commit aebaff2) | met in RTL simulation |
| match latency | at most 10 clocks | 9 (bench latency) | met in RTL simulation |
| starting utilization | 58%, 1.5:1 | 58.21%, core 295.06 x 196.56 um | met |
| bank count | 6 to 8 | 6 (81,474 synthesized cells at r03) | chosen from the first synthesis |
| placed instances | about 80,000 | 102,418 with taps | above plan |
| SLVT share | at most 28% | 3.2% of placed cells (r04) | met at placement |
| M6 and M7 strap share | at most 30% | 14.1% and 9.2% (r04) | met |
| scan | 16 balanced chains | 16 chains of 1,888 or 1,889 (r04) | met; one crossing fault listed |
| hold, port skew, IR drop, DRC, LVS | sign-off | not run | open |
| no shape on M8, M9 and their vias | none | no GDS yet | open |
| seven-layer set-up | removals only | check passes, 23 tests | met |

Open items, each with its reason, are in `signoff/pending`:

- the scan stitch puts a lockup latch behind a synchronizer's first stage,
  which the crossing check fails.

Known weaknesses: global route after placement leaves 254 tracks of overflow in
the 26 um channel between the macro rows (runs/ r04); the older-than test
between two entries can wrap when the feeds run more than a sweep's step ahead
of the ager (Hoarfrost-FRC plan, Event time); bank assertions fire before reset
in the simulator's random-start mode; three Murphi protocol runs fail on
rules the specification has still to settle (model/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (the specification with floorplan and clocking), the interface note, the design review table and integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the kit's SRAM and clock gate |
| `tb/` | the self-checking testbench, twelve runs |
| `model/` | Python reference model, queue sizing and two Murphi models (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout stages from floorplan to placement |
| `platform/` | the seven-layer technology set-up, made from the installed kit at build time |
| `checks/` | own checks: floorplan and scan targets, strap share, GDS layers |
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
technology set-up and its tests, synthesis, the equivalence check of the
netlist against the RTL, the early sign-off on the netlist, the layout flow to
placement, the early sign-off on the placed layout, and the floorplan and scan
target checks. Each step runs even when an earlier one fails, and the last
line reads `N passed, N failed`. `.ci/run` installs what CI needs and calls it.

Other targets: `make synth`, `make place`, `make flow-congestion`,
`make flow-picture`, `make eq`, `make model` (outside CI), and `make signoff`
for the whole sign-off run.
