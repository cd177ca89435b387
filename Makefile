include tools/tools.mk
-include flow/flow.mk
include flow/views.mk
include checks/checks.mk

TOP := frc
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/frc.toml
PYTHON ?= python3

RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/frc_func.sdc
SDC_SHIFT := constraints/frc_shift.sdc
SDC_HELPER := /opt/signoff/sdc.tcl

# LIBRARIES
# Slow corner only. LVT first, since the first library sets the units; the memory last.
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM
VT_FLAVORS := LVT SLVT
SS_LIBS := $(foreach vt,$(VT_FLAVORS),\
	$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(KIT_LIB)/fakeram_256x128.lib
SYNTH_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
	$(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(KIT)/lef/fakeram_256x128.lef

# STEP LISTS
# Runs each make target of a list even when an earlier one fails, and counts them.
define count_steps
passed=0; failed=0; missed=""; \
for step in $(1); do \
    echo "== $$step"; \
    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
    else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
done; \
[ -z "$$missed" ] || echo "failed:$$missed"; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so stages follow content, not dates.
define content_stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "$@: inputs changed"; fi
endef

.DELETE_ON_ERROR:
.PHONY: all platform synth eq eq-final route-gate hold-count signoff-run early early-placed power-sources bench mutants coverage signoff model test ci clean FORCE \
	ci-bench ci-coverage ci-model ci-platform ci-synth ci-eq ci-early ci-flow ci-early-placed ci-flow-check \
	final-random-start final-random-start-fault lef-pins

all: synth

# PLATFORM
platform:
	$(PYTHON) platform/make_platform.py $(BUILD)/platform

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_RESETS := core_rst_n cfg_rst_n

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL) $(SYNTH_SCRIPT) $(SDC_FUNC) $(SDC_HELPER) $(SS_LIBS) $(SYNTH_LEFS),$(SYNTH_VERSION) top=$(TOP) resets=$(SYNTH_RESETS) threads=$(TOOL_THREADS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_SOURCES="$(RTL)" \
	SYNTH_RESETS="$(SYNTH_RESETS)" SYNTH_SDC=$(SDC_FUNC) SYNTH_SDC_DIR=$(dir $(SDC_HELPER)) \
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/summary.txt

synth: $(SYNTH_NETLIST)

# EQUIVALENCE
EQ_DIR := $(BUILD)/eq
EQ_CLOCKS := 'core_clk', 'cfg_clk'
EQ_CONSTANTS := scan_en: 0
EQ_WALL_S := 3600

$(EQ_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(RTL) $(EQUIV_JOB) $(SS_LIBS),$(EQUIV_VERSION) $(EQ_CLOCKS) $(EQ_CONSTANTS) $(EQ_WALL_S))

$(EQ_DIR)/$(TOP).pass: $(EQ_DIR)/inputs.sha256 $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)/in $(EQ_DIR)/job.yaml $(EQ_DIR)/eq.log $(EQ_DIR)/report.json $@
	mkdir -p $(EQ_DIR)/in
	$(EQUIV_REF) $(call EQUIV_REF_ARGS,$(TOP),$(SS_LIBS),$(EQ_DIR)/in/ref.v) $(RTL) > $(EQ_DIR)/ref.log 2>&1
	cp $(SYNTH_NETLIST) $(EQ_DIR)/in/$(TOP).v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@THREADS@|$(TOOL_THREADS)|" -e "s|@WALL@|$(EQ_WALL_S)|" \
	    -e "s|@CLOCKS@|$(EQ_CLOCKS)|" -e "s|@CONSTANTS@|$(EQ_CONSTANTS)|" \
	    -e "s|@LIBS@|$(foreach lib,$(SS_LIBS),'$(lib)',)|" -e "s|,\]|]|" $(EQUIV_JOB) > $(EQ_DIR)/job.yaml
	cd "$$(readlink -f $(EQ_DIR))" && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@grep -h "Verdict" $(EQ_DIR)/run.log
	touch $@

eq: $(EQ_DIR)/$(TOP).pass

# EQUIVALENCE OF THE ROUTED NETLIST
# The chains drive scan_out in the layout while the RTL ties it low, so the port leaves both sides,
# and scan_en is held low. The synthesis stages still guide the matching of registers.
EQ_FINAL_DIR := $(BUILD)/eq-final
FINAL_NETLIST ?= $(FLOW_OUT)/final.v

# EQ_FINAL_RENAME names instances that hold an RTL register under another name (a spare flop that an
# ECO put to use), which take that register's name from the synthesized netlist in the proof's copy.
EQ_FINAL_RENAME ?=

$(EQ_FINAL_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(FINAL_NETLIST) $(RTL) $(EQUIV_JOB) $(SS_LIBS) checks/drop_port.py $(EQ_FINAL_RENAME),$(EQUIV_VERSION) $(EQ_CLOCKS) $(EQ_CONSTANTS) $(EQ_WALL_S))

$(EQ_FINAL_DIR)/$(TOP).pass: $(EQ_FINAL_DIR)/inputs.sha256 $(FINAL_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQ_FINAL_DIR)/in $(EQ_FINAL_DIR)/job.yaml $(EQ_FINAL_DIR)/eq.log $(EQ_FINAL_DIR)/report.json $@
	mkdir -p $(EQ_FINAL_DIR)/in
	$(EQUIV_REF) $(call EQUIV_REF_ARGS,$(TOP),$(SS_LIBS),$(EQ_FINAL_DIR)/in/ref.v) \
	    $(call EQUIV_REF_REMOVE,scan_out) $(RTL) > $(EQ_FINAL_DIR)/ref.log 2>&1
	$(PYTHON) checks/drop_port.py --top $(TOP) --port scan_out \
	    $(if $(EQ_FINAL_RENAME),--rename $(EQ_FINAL_RENAME) --reference $(SYNTH_NETLIST)) $(FINAL_NETLIST) $(EQ_FINAL_DIR)/in/$(TOP).v
	cp -r $(SYNTH_DIR)/stages $(EQ_FINAL_DIR)/in/stages
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@THREADS@|$(TOOL_THREADS)|" -e "s|@WALL@|$(EQ_WALL_S)|" \
	    -e "s|@CLOCKS@|$(EQ_CLOCKS)|" -e "s|@CONSTANTS@|$(EQ_CONSTANTS)|" \
	    -e "s|@LIBS@|$(foreach lib,$(SS_LIBS),'$(lib)',)|" -e "s|,\]|]|" $(EQUIV_JOB) > $(EQ_FINAL_DIR)/job.yaml
	cd "$$(readlink -f $(EQ_FINAL_DIR))" && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@grep -h "Verdict" $(EQ_FINAL_DIR)/run.log
	touch $@

eq-final: $(EQ_FINAL_DIR)/$(TOP).pass

# SIGN-OFF
early: $(SYNTH_NETLIST)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff-early

PLACED_DEF ?= build/flow/place.def
early-placed:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early-placed

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff-mutants

coverage:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/signoff-coverage

# The whole sign-off rebuilds everything from the sources to GDS, runs the own checks with their
# fault sets, then the sign-off command on the result, and last the views' read-back, which compares
# with that sign-off's reports. Each step runs even when an earlier one fails; the last line counts
# them.
SIGNOFF_STEPS := platform synth eq gds gds-check eq-final flow-check route-gate hold-count checks checks-faults \
	bench-random-start final-random-start final-random-start-fault signoff-run views-check views-faults lef-pins

# The release run adds --release, and a run that renews runs/signoff.csv adds --record.
SIGNOFF_RUN_FLAGS ?=
signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_RUN_FLAGS) --out $(BUILD)/signoff-full

signoff:
	@$(call count_steps,$(SIGNOFF_STEPS))

route-gate:
	$(PYTHON) checks/route_gate.py --flow $(FLOW_OUT) --pending signoff/pending

# HOLD BUFFERS
# Release 1.1 holds the routed layout to half of release 1.0's 9,142 hold buffers.
HOLD_BUFFER_MAX ?= 4571
hold-count:
	$(PYTHON) runs/hold_classes.py $(FLOW_OUT)/final.def --max $(HOLD_BUFFER_MAX)

# POWER FEEDS
# Rewrites the [power] feed points in the sign-off configuration from the floorplan's die area.
FLOORPLAN_DEF ?= build/flow/01_floorplan.def
power-sources:
	$(PYTHON) signoff/power_sources.py $(FLOORPLAN_DEF) $(SIGNOFF_CONFIG)

# MODEL
model:
	$(MAKE) -C model

# FORMAL
# The bank's surviving mutants against the bank, and mutants that must fail (formal/).
.PHONY: formal bench-random-start
formal:
	$(MAKE) -C formal

# RANDOM START
# The testbench from a random start state of the design, with its assertions on.
RANDOM_START_SEEDS ?= 1 2 3 4 5 6 7 8
RANDOM_START_TEST ?= reset_min
BENCH_FILES = sim/fakeram_256x128.sv sim/icg_cells.sv $(RTL) \
	$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

bench-random-start:
	@failed=0; for seed in $(RANDOM_START_SEEDS); do \
	    $(SIM_RUN) $(BENCH_FILES) --top frc_tb $(call SIM_RANDOM_START,$$seed) +test=$(RANDOM_START_TEST) \
	        +period_ns=0.909 > $(BUILD)/random_start.$$seed.log 2>&1 && echo "seed $$seed passed" || \
	        { echo "seed $$seed failed"; grep -m3 "ERROR" $(BUILD)/random_start.$$seed.log; failed=1; }; \
	done; [ $$failed -eq 0 ]

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one fails; the last line counts them.
CI_FLOW_TARGETS ?= place gds
CI_CHECK_TARGETS ?= flow-check
CI_STEPS := ci-bench ci-mutants ci-coverage ci-platform ci-synth ci-eq ci-early ci-flow ci-early-placed ci-flow-check \
	route-gate gds-check eq-final checks

ci-bench: bench
ci-mutants: mutants
ci-coverage: coverage
ci-model: model
ci-platform: platform
	$(PYTHON) -m pytest tests/
ci-synth: synth
ci-eq: eq
ci-early: early
ci-flow: synth
	$(MAKE) $(CI_FLOW_TARGETS)
ci-early-placed: early-placed
ci-flow-check:
	$(MAKE) $(CI_CHECK_TARGETS)

ci:
	@$(call count_steps,$(CI_STEPS))

test: ci

# CLEAN
# flow/flow.mk may add its own clean:: rule.
clean::
	rm -rf $(SYNTH_DIR) $(EQ_DIR) $(EQ_FINAL_DIR) $(BUILD)/signoff-* $(BUILD)/platform

FORCE:

# RANDOM START ON THE ROUTED NETLIST
# The bench's reset runs on the routed netlist, each from several random start states of its flops,
# with the kit's cell models and scan_en held low. Four runs go side by side with one simulator thread
# each, because a run gains almost nothing from more threads.
FINAL_START_NETLIST ?= $(FLOW_OUT)/final.v
FINAL_START_BENCH = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
FINAL_START_TESTS ?= reset_min reset_core reset_cfg
FINAL_START_SEEDS ?= 1 2 3 4 5 6 7 8
FINAL_START_JOBS ?= 4
FINAL_START_DIR ?= $(BUILD)/random-start

# The fault cuts the core reset of WINDOW bit 0, which the bench reads back after reset. A run counts
# as a catch only when its first error is the bench's line for that read (check_read in tb/frc_tb.sv),
# with the read and expected values apart in the flop's bit.
FINAL_START_FAULT_FLOP ?= u_csr.window[0]
FINAL_START_FAULT_LINE ?= read of 04 gave (?P<read>[0-9a-f]+), expected (?P<expected>[0-9a-f]+)
FINAL_START_FAULT_TESTS ?= reset_min

FINAL_START_RUN = $(CHECKS_ENV) $(CHECKS_PYTHON) checks/random_start_check.py --netlist $(FINAL_START_NETLIST) \
	--bench $(FINAL_START_BENCH) --seeds $(FINAL_START_SEEDS) --jobs $(FINAL_START_JOBS) \
	--simulator '$(call SIM_GATE_RUN,random_start_tb,{files})' --random-start '$(call SIM_RANDOM_START,{seed})'

# Only the simulator's thread count is set here: the tool thread count is in the synthesis stamp,
# and a target-specific value would reach the prerequisites and start synthesis again.
final-random-start final-random-start-fault: SIM_THREADS := 1

final-random-start: $(FINAL_START_NETLIST)
	$(if $(SIM_GATE_RUN),,$(error SIM_GATE_RUN is not set: tools/tools.mk defines it))
	$(FINAL_START_RUN) --tests $(FINAL_START_TESTS) --work $(FINAL_START_DIR)

final-random-start-fault: $(FINAL_START_NETLIST)
	$(if $(SIM_GATE_RUN),,$(error SIM_GATE_RUN is not set: tools/tools.mk defines it))
	$(FINAL_START_RUN) --tests $(FINAL_START_FAULT_TESTS) --work $(FINAL_START_DIR)-fault \
	    --cut-reset '$(FINAL_START_FAULT_FLOP)' --cut-line '$(FINAL_START_FAULT_LINE)'

# ABSTRACT PINS
# The abstract's pins must equal release 1.2's, kept as a table, and each edited copy must fail the
# comparison.
PIN_TABLE := flow/pins_release12.txt
lef-pins: $(VIEWS_OUT)/frc.lef
	$(PYTHON) checks/lef_pins.py $(PIN_TABLE) $(VIEWS_OUT)/frc.lef --faults
