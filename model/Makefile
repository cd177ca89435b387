BUILD ?= ../build/model
# murphi.sh runs every verifier on two threads.
RUN := ./murphi.sh $(BUILD)
PYTHON ?= python3

PROTOCOL := frc_protocol.m
PIPELINE := frc_pipeline.m
PROPOSED := HOLD_UNLOADED=true FIRST_NEAR_OTHER=true EVICT_EXPIRED_FIRST=true QUEUED_OF_DISABLED=true

# RUNS
# The protocol as the specification states it, then with the proposed rules: with restarts,
# with enable changes, and the cut-down case that must pass.
PROTOCOL_RUNS := protocol-spec protocol-restart protocol-enable protocol-proposed
PIPELINE_RUNS := pipeline-plan pipeline-progress
MUTANT_RUNS := mutant-bypass-w mutant-bypass-previous mutant-block-on-write mutant-horizon-queue \
	mutant-age-to-merge

.PHONY: all protocol pipeline mutants sizing test clean $(PROTOCOL_RUNS) $(PIPELINE_RUNS) $(MUTANT_RUNS)

all:
	@failed=""; \
	for run in $(PROTOCOL_RUNS) $(PIPELINE_RUNS) $(MUTANT_RUNS); do \
	    $(MAKE) --no-print-directory $$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "model runs failed:$$failed"; exit 1; fi

protocol: $(PROTOCOL_RUNS)
pipeline: $(PIPELINE_RUNS)
mutants: $(MUTANT_RUNS)

# PROTOCOL
protocol-spec:
	@$(RUN) $@ $(PROTOCOL) pass

protocol-restart:
	@$(RUN) $@ $(PROTOCOL) pass $(PROPOSED) JUMPS=true

protocol-enable:
	@$(RUN) $@ $(PROTOCOL) pass $(PROPOSED) TOGGLES=true

protocol-proposed:
	@$(RUN) $@ $(PROTOCOL) pass $(PROPOSED) HEARTBEATS=false ADVANCE_ANY=false

# PIPELINE
pipeline-plan:
	@$(RUN) $@ $(PIPELINE) pass

pipeline-progress:
	@$(RUN) $@ $(PIPELINE) pass PROGRESS=true RECORDS=2

# MUTANTS
# Each takes one stall, bypass or horizon term out of the plan; the checks must catch it.
mutant-bypass-w:
	@$(RUN) $@ $(PIPELINE) "the row seen at C differs" BYPASS_W=false

mutant-bypass-previous:
	@$(RUN) $@ $(PIPELINE) "the row seen at C differs" BYPASS_PREVIOUS=false

mutant-block-on-write:
	@$(RUN) $@ $(PIPELINE) "the row seen at C differs" BLOCK_ON_WRITE=false

mutant-horizon-queue:
	@$(RUN) $@ $(PIPELINE) "retired as expired while its partner could still come" HORIZON_QUEUE=false

mutant-age-to-merge:
	@$(RUN) $@ $(PIPELINE) "queues, pipeline and results drain" AGE_TO_MERGE=false PROGRESS=true RECORDS=2

# SIZING AND TESTS
sizing:
	mkdir -p $(BUILD)
	$(PYTHON) bank_schedule.py --cycles 200000 --jobs 2 | tee $(BUILD)/sizing.txt

test:
	cd .. && $(PYTHON) -m pytest -q tests/test_model.py

clean:
	rm -rf $(BUILD)
