PYTHON ?= python3
OUT := $(CURDIR)/../build/formal

.PHONY: all equivalent different

all: equivalent different

# The surviving mutant must be proved equivalent at the bank's ports. One solver runs at a time,
# and a run that is cut off or undecided fails.
equivalent:
	$(PYTHON) bank_pair.py --mutant clear_bypass --out $(OUT)/clear_bypass
	cd $(OUT)/clear_bypass && rm -rf bank && timeout 7200 sby -j 1 -f bank.sby > sby.log 2>&1; tail -4 $(OUT)/clear_bypass/sby.log
	grep -q "DONE (PASS, rc=0)" $(OUT)/clear_bypass/sby.log

# A mutant that changes the ports must give a counterexample on a port or SRAM pin, which shows
# that the pair can fail. The copies start in traffic, because from a reset the table clear alone
# takes 256 cycles.
different:
	$(PYTHON) bank_pair.py --mutant set_bypass --out $(OUT)/set_bypass --mode bmc --depth 8 --ports-only --any-start
	cd $(OUT)/set_bypass && rm -rf bank && timeout 7200 sby -j 1 -f bank.sby > sby.log 2>&1; tail -4 $(OUT)/set_bypass/sby.log
	grep -q "DONE (FAIL, rc=2)" $(OUT)/set_bypass/sby.log
	grep -q "returned FAIL" $(OUT)/set_bypass/sby.log
