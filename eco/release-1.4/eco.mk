# RELEASE 1.4 ECO
# Included by the top Makefile. The patches are applied to a copy in $(ECO_DIR)/src, never to the
# frozen files, and the ECO's layout starts from the frozen flow's routed database.
ECO_DIR := build/eco
ECO_CONFIG := signoff/frc_eco2.toml
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch eco/model.patch)
ECO_SRC_FILES := $(RTL) $(shell find tb model sim -type f -not -name '*.pyc' -not -path '*__pycache__*' 2>/dev/null) design.json

.PHONY: eco-src eco-bench eco-mutants eco-model-tests

# PATCHED COPY
$(ECO_DIR)/src.sha256: FORCE
	$(call content_stamp,$(ECO_PATCHES) $(ECO_SRC_FILES) eco/make_src.py,eco-src)

$(ECO_DIR)/design.json: $(ECO_DIR)/src.sha256
	$(PYTHON) eco/make_src.py --out $(ECO_DIR) $(ECO_PATCHES)

eco-src: $(ECO_DIR)/design.json

# BENCH AND MUTANTS ON THE PATCHED COPY
eco-bench: $(ECO_DIR)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff-eco-bench

eco-mutants: $(ECO_DIR)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only mutants --out build/signoff-eco-mutants

# The model patch brings its own tests of FREEZE, which run on the patched model.
eco-model-tests: $(ECO_DIR)/design.json
	$(PYTHON) -m pytest -q $(ECO_DIR)/src/tests

# SYNTHESIS OF THE PATCHED COPY
# The frozen synthesis rule, run on the copy: it gives sign-off's reference for the change.
ECO_RTL = $(addprefix $(ECO_DIR)/src/,$(RTL))
ECO_SYNTH_DIR := build/eco/synth

.PHONY: eco-synth eco-eq-final eco eco-gds
eco-synth: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL="$(ECO_RTL)"

# THE ECO ON THE ROUTED DATABASE
# Reads the frozen flow's final database and writes its own in $(ECO_OUT). The stamp holds the
# frozen layout's last stage stamp, so the ECO reruns when release 1.3's layout changes.
ECO_OUT := build/eco/layout
ECO_SCRIPT := eco/eco2.tcl

$(ECO_OUT)/eco.sha256: FORCE $(FLOW_OUT)/12_finish.sha256
	$(call content_stamp,$(ECO_SCRIPT) $(FLOW_SCRIPTS) $(PNR_ECO_HOOKS) $(PNR_ECO_METAL_HOOKS) $(FLOW_OUT)/09_scan_chains.txt $(FLOW_SDC) $(FLOW_SDC_HELPER) $(FLOW_OUT)/12_finish.sha256,$(PNR_VERSION))

$(ECO_OUT)/final.def: $(ECO_OUT)/eco.sha256 $(FLOW_OUT)/final.def
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: tools/tools.mk defines it))
	@mkdir -p $(ECO_OUT)
	$(FLOW_ENV) ECO_OUT=$(ECO_OUT) ECO_HOOKS=$(PNR_ECO_HOOKS) ECO_METAL_HOOKS=$(PNR_ECO_METAL_HOOKS) $(PNR_RUN) $(ECO_SCRIPT) > $(ECO_OUT)/eco.log 2>&1 \
	    || { tail -20 $(ECO_OUT)/eco.log; exit 1; }
	ln -f $(ECO_OUT)/final.odb $(ECO_OUT)/12_finish.odb

$(ECO_OUT)/final.gds: $(ECO_OUT)/final.def flow/gds_merge.py $(FLOW_PLATFORM)/KLayout/asap7.lyt
	$(FLOW_PYTHON) flow/gds_merge.py --def $(ECO_OUT)/final.def --lyt $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	    --cells $(FLOW_CELL_GDS) --blackbox 'fakeram_.*' --out $(ECO_OUT)/final.next.gds > $(ECO_OUT)/gds.log 2>&1 \
	    || { tail -20 $(ECO_OUT)/gds.log; exit 1; }
	mv -f $(ECO_OUT)/final.next.gds $@

# The view scripts read the layout's last stage as 12_finish.odb, which is the ECO's database here.
$(ECO_OUT)/12_finish.odb: $(ECO_OUT)/final.def

# Parasitics of the ECO's layout, from the views' extraction.
$(ECO_OUT)/final.spef: $(VIEWS_OUT)/frc.spef
	cp $< $@

eco: $(ECO_OUT)/final.gds $(ECO_OUT)/final.spef

# EQUIVALENCE OF THE ECO'S NETLIST
# The frozen rule, with the ECO's netlist against the patched RTL and its synthesis stages. The spare
# flop that holds FREEZE takes the register's name in the proof's copy: under its spare name the proof
# found no pairing of the registers and ended undecided after 12 minutes, and with the name it passed.
eco-eq-final: $(ECO_OUT)/final.def
	$(MAKE) --no-print-directory eq-final EQ_FINAL_DIR=build/eco/eq-final FINAL_NETLIST=$(ECO_OUT)/final.v \
	    SYNTH_DIR=$(ECO_SYNTH_DIR) RTL="$(ECO_RTL)" EQ_FINAL_RENAME=$(ECO_OUT)/registers.txt

# CHECKS OF THE ECO'S LAYOUT
# The frozen layout's own checks, run on the ECO's layout with the chain file and the list of used
# spares that the ECO writes. The first floorplan is release 1.3's, which a metal-only ECO keeps.
ECO_SPARES_USED := $(ECO_OUT)/spares_used.txt
ECO_CHAINS := $(ECO_OUT)/scan_chains.txt
ECO_CHECKS = CHECKS_LAYOUT=$(ECO_OUT) CHECKS_DIR=build/eco/checks CHECKS_CHAINS=$(ECO_CHAINS) \
	CHECKS_FLOORPLAN_DEF=$(FLOW_OUT)/01_floorplan.def CHECKS_SPEF= CHECKS_SPARES_USED=$(ECO_SPARES_USED)

.PHONY: eco-gds-check eco-route-gate eco-hold-count eco-checks eco-checks-faults eco-flow-check eco-signoff-run \
	eco-picture
eco-gds-check: $(ECO_OUT)/final.gds
	FLOW_HOME=$(FLOW_HOME) $(FLOW_PYTHON) checks/gds_layers.py $<

eco-route-gate: $(ECO_OUT)/final.def
	$(PYTHON) checks/route_gate.py --flow $(ECO_OUT) --stage eco --name frc_eco2 --pending signoff/pending

eco-hold-count: $(ECO_OUT)/final.def
	$(PYTHON) runs/hold_classes.py $(ECO_OUT)/final.def --max $(HOLD_BUFFER_MAX)

eco-checks eco-checks-faults: $(ECO_OUT)/final.def
	$(MAKE) --no-print-directory $(patsubst eco-%,%,$@) $(ECO_CHECKS)

# The floorplan check and its mutants as flow-check runs them, on the ECO's final layout in place of the
# placed one, for its chains and scan enable.
eco-flow-check: $(ECO_OUT)/final.def
	FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_PLATFORM) SPARES_USED=$(ECO_SPARES_USED) $(FLOW_PYTHON) \
	    checks/floorplan_check.py --placed $< --floorplan $(FLOW_OUT)/05_scan_swap.def --settings flow/settings.tcl
	FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_PLATFORM) SPARES_USED=$(ECO_SPARES_USED) $(FLOW_PYTHON) \
	    checks/floorplan_faults.py --placed $< --floorplan $(FLOW_OUT)/05_scan_swap.def --settings flow/settings.tcl

# SIGN-OFF OF THE ECO
eco-signoff-run:
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_RUN_FLAGS) --out build/signoff-eco-full

# The ECO's cells in the layout, for the run record. Highlights need the GUI, which runs offscreen.
$(ECO_OUT)/eco_spares.png: $(ECO_OUT)/final.def eco/picture.tcl
	$(if $(OPENROAD_RUN),,$(error OPENROAD_RUN is not set: tools/tools.mk defines it))
	QT_QPA_PLATFORM=offscreen ECO_OUT=$(ECO_OUT) PICTURE_PNG=$@ $(FLOW_ENV) $(OPENROAD_RUN) -gui eco/picture.tcl \
	    > $(ECO_OUT)/picture.log 2>&1 || { tail -20 $(ECO_OUT)/picture.log; exit 1; }

eco-picture: $(ECO_OUT)/eco_spares.png

# RANDOM START ON THE ROUTED NETLIST
# The patched bench's reset runs on the ECO's routed netlist, each from several random start
# states of its flops, with the kit's cell models and scan_en held low. Four runs go side by side
# with one simulator thread each, because a run gains almost nothing from more threads.
ECO_START_NETLIST ?= $(ECO_OUT)/final.v
ECO_START_BENCH ?= $(addprefix $(ECO_DIR)/src/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))
ECO_START_TESTS ?= reset_min reset_core reset_cfg
ECO_START_SEEDS ?= 1 2 3 4 5 6 7 8
ECO_START_JOBS ?= 4
ECO_START_DIR ?= $(ECO_DIR)/random-start

# The fault cuts the core reset of WINDOW bit 0, which the bench reads back after reset.
ECO_START_FAULT_FLOP ?= u_csr.window[0]
ECO_START_FAULT_TESTS ?= reset_min

ECO_START_RUN = $(CHECKS_ENV) $(CHECKS_PYTHON) checks/random_start_check.py --netlist $(ECO_START_NETLIST) \
	--bench $(ECO_START_BENCH) --seeds $(ECO_START_SEEDS) --jobs $(ECO_START_JOBS) \
	--simulator '$(call SIM_GATE_RUN,random_start_tb,{files})' --random-start '$(call SIM_RANDOM_START,{seed})'

.PHONY: eco-bench-random-start eco-bench-random-start-fault
# Only the simulator's thread count and the list are set here: the tool thread count is in the
# synthesis stamp, and a target-specific value would reach the prerequisites and start synthesis again.
eco-bench-random-start eco-bench-random-start-fault: SIM_THREADS := 1
eco-bench-random-start eco-bench-random-start-fault: CHECKS_SPARES_USED := $(ECO_SPARES_USED)

eco-bench-random-start: $(ECO_DIR)/design.json $(ECO_OUT)/final.def
	$(if $(SIM_GATE_RUN),,$(error SIM_GATE_RUN is not set: tools/tools.mk defines it))
	$(ECO_START_RUN) --tests $(ECO_START_TESTS) --work $(ECO_START_DIR)

eco-bench-random-start-fault: $(ECO_DIR)/design.json $(ECO_OUT)/final.def
	$(if $(SIM_GATE_RUN),,$(error SIM_GATE_RUN is not set: tools/tools.mk defines it))
	$(ECO_START_RUN) --tests $(ECO_START_FAULT_TESTS) --work $(ECO_START_DIR)-fault --cut-reset '$(ECO_START_FAULT_FLOP)'
