Runs
====

``runs.csv`` holds one line a run that decided something: the stage it
reached, setup slack at SS, hold, global-route overflow, router DRC count,
cell count, placed instances and cell area. Each line names the commit whose
files made it. A record of each such run is beside it.

- r01_r02_bank_count.rst: first synthesis and placement at 8 banks, and the
  choice of 6 banks.
- r04_place_6banks.rst: placement at 6 banks, timing and congestion.
- r05_first_full_pass.rst: the first routing to GDS and whole sign-off, the
  clock balance and what the run found.
- r06_signoff_pass.rst: the run at RTL freeze that ends in SIGNOFF PASS.
- r07_scan_reorder.rst: the scan reorder by clock leaf, which cut the hold
  buffers to a third; also SIGNOFF PASS.
- r08_congestion.rst: where the global-route overflow came from (bank
  strips too narrow, so the banks' wires crossed the memories on M6) and the
  flow changes that took it from 7,622 to 24 tracks, with the pictures
  before and after.
- r09_signoff_rules.rst: the whole sign-off from a clean checkout with the
  settled event-time rules and the congestion fix, SIGNOFF PASS, with its
  worst paths.
- r10_release.rst: the release run of 1.0 (``signoff run --release``).
- r10_power.rst: the release run's power by kind of cell, by clock gating
  and by register group.
- r11_hold.rst: where release 1.0's hold buffers came from, and the tries
  that cut them on its netlist.
- r12_congestion.rst: the cause of release 1.0's global-route overflow and
  four attempts to clear it, none kept.
- r13_gating.rst: the clock gating of release 1.1 and the flow runs that
  followed it, with the power, hold and cell tables before and after.
- r14_record_port_buffers.rst: the first recorded run of release 1.1,
  which failed on two input ports left without a buffer.
- r15_record.rst: the recorded run of release 1.1, SIGNOFF PASS, with its
  power, hold and cell tables against r10 and its worst paths.
- r16_release.rst: the release run of 1.1 (``signoff run --release``).
- r17_eco.rst: the ECO of release 1.2 on release 1.1's routed database and
  its recorded sign-off, SIGNOFF PASS, with the cells it added and reused,
  its picture and its figures against r16.
- r18_release.rst: the release run of 1.2 (``make signoff`` with
  ``--release``), which signs off release 1.1 and the ECO.
- r19_spares.rst: release 1.3's first layout with spare-cell islands and its
  sign-off, which failed only on the record of release 1.1's wire length;
  the islands, the spare check, the overflow after the folded RTL and one
  attempt at its cause.
- r20_record.rst: the recorded run of release 1.3's first layout
  (``--record``), SIGNOFF PASS, whose build then failed the abstract's pins
  and the views' FF read-back.
- r21_pins_hold.rst: the layout with the pins frozen to release 1.2's, whose
  sign-off failed the hold goal at one memory input, and the routed stage's
  delay cell that mends it.
- r22_release.rst: the release run of 1.3 (``make signoff`` with
  ``--release``), SIGNOFF PASS, 18 of 18 steps.
- r25_split_diagnosis.rst: why release 1.3's placement put whole banks in
  the next strip east, with the registers by region of releases 1.1 and
  1.3, the start and end of global placement, probes and the congestion
  pictures.
- r26_placement_attempts.rst: eleven attempts at placement by bank, judged
  at global route, and the one kept (start places over each bank's strip).
- r27_record.rst: the recorded run of release 1.5's layout, SIGNOFF PASS,
  after a fix of the memory clock gates that the own clock check asked for,
  with the figures against r22 and the worst paths.
- r28_release.rst: the release run of 1.5 (``make signoff`` with
  ``--release``), SIGNOFF PASS, 18 of 18 steps.
- r29_mends.rst: four builds of release 1.6's mends to the layout, and what
  each changed.
- r30_record.rst: the recorded run of release 1.6's layout.
- r31_release.rst: a release run of 1.6 at e15f793, 17 of 18 steps.
- r32_release.rst: the release run of 1.6 at 6c16107, 18 of 18 steps, and its sign-off.

``signoff.csv`` is written by ``signoff run --record``, now by the recorded
run r30 on release 1.6's build (commit 5713f8b), with the bench's figures
renewed by a ``--record --only`` run of the bench checks on the same build.
The frc rows of r27 (release 1.5) are in the file as of commit 58a7474. Release 1.4's frc_eco2 rows
left with its configuration; they and the frc rows of r22 (release 1.3) are
in the file as of commit c0652a6, and the rows of r15 (release 1.1) and r17
(release 1.2's ``frc_eco1``) as of commit f298ef0.
``worst_paths.py`` and ``cell_count.py`` print a run's worst paths and a
layout's cells by kind for these records. ``power_table.py`` splits a
sign-off power table by the same kinds and by register group.

RTL freeze
----------

The RTL was first frozen at 0d49e58. Its netlist at 58% starting utilization
and 1.5:1 gave a core of 295.056 x 196.56 um and a die of 299.376 x 200.88 um
(60,139 um2), which the floorplan keeps from fd42cd5 on and the limits hold
as a goal on the die area.

The freeze was declared again at 966c187. The reason is the three Murphi
protocol runs that failed on event-time rules the specification had left
open (the start-up alias, the sweep alias and the restart jump) and the
model's runs with enable changes. The rules were settled in the interface
note and implemented in b2ee28d, reviewed in e6b4a4f, and 966c187 changed
only the simulation-only arming of the bank assertions. The outline stays as
frozen.

The freeze was declared again at e7f55d4 for release 1.1. The reason is
sign-off's power report of release 1.0 (r10_power.rst): 10,516 flip-flops
clocked on every edge drew 18.0 mW of the 21.3 mW of all flip-flops, the
bank's row, key, tag and time registers, the horizon's step and range limit
and the merge's output among them, while each bank issues on a minority of
cycles. The memories' 35.6 mW of internal power was all clock energy,
which their model draws on every edge, enabled or not. The outline stays as frozen. An RTL change
after the freeze needs a reason from a report, a review or a failing test.

Release 1.2 changes no frozen RTL file. Its register change is a patch in
``eco/``, applied to a copy, and its layout is an ECO on release 1.1's routed
database (r17). The reason is the customer's late register-map change for
release 1.2 (plan, Releases 1.2 and 1.3).

The freeze was declared again at e2679c5 for release 1.3. The reason is
release 1.2's signed-off register change (r17, r18), which that commit
applies to ``rtl/``, ``tb/`` and ``model/`` from release 1.2's patches, with
nothing else. The outline stays as frozen.
