Runs
====

``runs.csv`` holds one line a run that decided something: the stage it
reached, setup slack at SS, hold, global-route overflow, router DRC count,
cell count, placed instances and cell area. Each line names the commit whose
files made it. A record of each such run is beside it.

- r01_r02_bank_count.rst: first synthesis and placement at 8 banks, and the
  choice of 6 banks.
- r04_place_6banks.rst: placement at 6 banks, timing and congestion.
