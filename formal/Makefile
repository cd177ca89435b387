PYTHON ?= python3
OUT := $(CURDIR)/../build/formal
PROOF_TIMEOUT ?= 2700

# Surviving mutants of the sign-off's draw, each proved equivalent at the bank's ports
EQUIVALENT := clear_bypass c_op_test_enable window_reset_inverted read_every_cycle

# Mutants that change the ports
DIFFERENT := set_bypass age_row_test_enable write_both_ways window_reset_only

.PHONY: all equivalent different $(EQUIVALENT) $(DIFFERENT)

all: equivalent different

equivalent: $(EQUIVALENT)

different: $(DIFFERENT)

# One solver runs at a time, and a run that is cut off or undecided fails.
$(EQUIVALENT):
	$(PYTHON) bank_pair.py --mutant $@ --out $(OUT)/$@
	cd $(OUT)/$@ && rm -rf bank && timeout $(PROOF_TIMEOUT) sby -j 1 -f bank.sby > sby.log 2>&1; tail -4 $(OUT)/$@/sby.log
	grep -q "DONE (PASS, rc=0)" $(OUT)/$@/sby.log

# A mutant that changes the ports must give a counterexample on a port or SRAM pin, which shows
# that the pair can fail. The copies start in traffic, because from a reset the table clear alone
# takes 256 cycles.
$(DIFFERENT):
	$(PYTHON) bank_pair.py --mutant $@ --out $(OUT)/$@ --mode bmc --depth 12 --ports-only --any-start $(BMC_OPTIONS)
	cd $(OUT)/$@ && rm -rf bank && timeout $(PROOF_TIMEOUT) sby -j 1 -f bank.sby > sby.log 2>&1; tail -4 $(OUT)/$@/sby.log
	grep -q "DONE (FAIL, rc=2)" $(OUT)/$@/sby.log
	grep -q "returned FAIL" $(OUT)/$@/sby.log

# A held window copy reaches a port at step 7 at the earliest. Showing steps 0 to 6 equal did not
# finish in 37 minutes with z3 or 45 with yices, so the run leaves them unchecked, and it runs yices
# because z3 found no counterexample at step 7 in 45 minutes.
window_reset_only: BMC_OPTIONS = --skip 7 --solver yices
