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

``signoff.csv`` is written by ``signoff run --record`` on the run of r07.

RTL freeze
----------

The RTL is frozen at 0d49e58. Its netlist at 58% starting utilization and
1.5:1 gave a core of 295.056 x 196.56 um and a die of 299.376 x 200.88 um
(60,139 um2), which the floorplan keeps from fd42cd5 on. An RTL change after
the freeze needs a reason from a report, a review or a failing test.

