BUILD ?= ../build/model
# The runs go one at a time, each verifier on four threads.
RUN := MURPHI_THREADS=4 ./murphi.sh $(BUILD)
PYTHON ?= python3

PROTOCOL := frc_protocol.m
PIPELINE := frc_pipeline.m
# The specification's rules, with the range margin 2^20 - 1 - WINDOW scaled to the model's units.
RULES := HOLD_UNLOADED=true FLOOR_FIRST=true RESTART_CLEARS=true SETTLE=true RANGE_PREVIOUS=true \
	QUEUED_OF_DISABLED=true FLOOR_SETTLED=true FIRST_HOLD=true HOLD_FREEZE=true LAG=3 RANGE=0
CUT := HEARTBEATS=false ADVANCE_ANY=false

# RUNS
# The specification's rules without and with heartbeats, with one restart of each feed, with
# enable changes, and with two queued records per feed for the first-time hold. The old-* runs
# take one rule back to its former version and must find the error it let through.
PROTOCOL_RUNS := protocol-rules protocol-heartbeats protocol-restart-direct protocol-restart-consolidated \
	protocol-enable protocol-hold protocol-hold-lag
OLD_RUNS := old-startup old-range-current old-disabled-queue old-floor
PIPELINE_RUNS := pipeline-plan pipeline-progress
MUTANT_RUNS := mutant-bypass-w mutant-bypass-previous mutant-block-on-write mutant-horizon-queue \
	mutant-age-to-merge mutant-first-hold mutant-hold-freeze

.PHONY: all protocol old pipeline mutants sizing test clean $(PROTOCOL_RUNS) $(OLD_RUNS) $(PIPELINE_RUNS) \
	$(MUTANT_RUNS)

all:
	@failed=""; \
	for run in $(PROTOCOL_RUNS) $(OLD_RUNS) $(PIPELINE_RUNS) $(MUTANT_RUNS); do \
	    $(MAKE) --no-print-directory $$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "model runs failed:$$failed"; exit 1; fi

protocol: $(PROTOCOL_RUNS)
old: $(OLD_RUNS)
pipeline: $(PIPELINE_RUNS)
mutants: $(MUTANT_RUNS)

# PROTOCOL
protocol-rules:
	@$(RUN) $@ $(PROTOCOL) pass $(RULES) $(CUT)

# A second feed starting below the first is left to protocol-rules, since with it this run does
# not finish in 300 s.
protocol-heartbeats:
	@$(RUN) $@ $(PROTOCOL) pass $(RULES) ADVANCE_ANY=false LAG=2 START_BELOW=false

# Two times out of sequence in a run, enough for one restart, on one feed only. Both feeds in
# one run do not finish in 300 s.
RESTART := $(RULES) $(CUT) JUMPS=true JUMP_LIMIT=2 LAG=1 SPAN=32 CHOICES=11

protocol-restart-direct:
	@$(RUN) $@ $(PROTOCOL) pass $(RESTART) JUMP_FEED=0

protocol-restart-consolidated:
	@$(RUN) $@ $(PROTOCOL) pass $(RESTART) JUMP_FEED=1

protocol-enable:
	@$(RUN) $@ $(PROTOCOL) pass $(RULES) $(CUT) TOGGLES=true DISABLE_LIMIT=1 LAG=1 SPAN=32

# Two queued records per feed, records on the direct feed only, and one disable of the direct
# feed. Both feeds with records, or disables of both, do not finish in 300 s.
HOLD := DEPTH=2 SLOTS=4 RECORD_FEED=0 TOGGLES=true TOGGLE_FEED=0 DISABLE_LIMIT=1 ADVANCE_ANY=false \
	SPAN=32 CHOICES=9

protocol-hold:
	@$(RUN) $@ $(PROTOCOL) pass $(RULES) $(HOLD) LAG=1

protocol-hold-lag:
	@$(RUN) $@ $(PROTOCOL) pass $(RULES) $(HOLD) HEARTBEAT_FEED=1

# OLD RULES
old-startup:
	@$(RUN) $@ $(PROTOCOL) "a full bucket evicted the newer entry"

old-range-current:
	@$(RUN) $@ $(PROTOCOL) "a full bucket evicted the newer entry" $(RULES) $(CUT) RANGE_PREVIOUS=false RANGE=1

old-disabled-queue:
	@$(RUN) $@ $(PROTOCOL) "retired as expired while its partner could still come" $(RULES) $(CUT) TOGGLES=true LAG=1 SPAN=32 QUEUED_OF_DISABLED=false

# Release 1.5's floor, with one disable of each feed as software does after a bad first time
old-floor:
	@$(RUN) $@ $(PROTOCOL) "a time at or above the floor was out of sequence" $(RULES) $(CUT) TOGGLES=true DISABLE_LIMIT=2 LAG=1 SPAN=32 FLOOR_SETTLED=false

# PIPELINE
pipeline-plan:
	@$(RUN) $@ $(PIPELINE) pass

pipeline-progress:
	@$(RUN) $@ $(PIPELINE) pass PROGRESS=true RECORDS=2

# MUTANTS
# Each takes one stall, bypass or horizon term out of the plan, or the first-time hold out of the
# specification's rules. The checks must catch it.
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

# The first-time hold taken out of protocol-hold, whole and then its freeze of the horizon alone
mutant-first-hold:
	@$(RUN) $@ $(PROTOCOL) "the horizon is at most the floor" $(RULES) $(HOLD) LAG=1 FIRST_HOLD=false HOLD_FREEZE=false

mutant-hold-freeze:
	@$(RUN) $@ $(PROTOCOL) "the horizon is at most the floor" $(RULES) $(HOLD) LAG=1 HOLD_FREEZE=false

# SIZING AND TESTS
sizing:
	mkdir -p $(BUILD)
	$(PYTHON) bank_schedule.py --cycles 200000 --jobs 2 | tee $(BUILD)/sizing.txt

test:
	cd .. && $(PYTHON) -m pytest -q tests/test_model.py

clean:
	rm -rf $(BUILD)
