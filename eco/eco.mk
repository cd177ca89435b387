# RELEASE 1.2 ECO
# Included by the top Makefile. The patches are applied to a copy in $(ECO_DIR)/src, never to the
# frozen files, and the ECO's layout starts from the frozen flow's routed database.
ECO_DIR := $(BUILD)/eco
ECO_CONFIG := signoff/frc_eco1.toml
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch eco/model.patch)
ECO_SRC_FILES := $(RTL) $(shell find tb model sim -type f -not -name '*.pyc' -not -path '*__pycache__*' 2>/dev/null) design.json

.PHONY: eco-src eco-bench eco-mutants

# PATCHED COPY
$(ECO_DIR)/src.sha256: FORCE
	$(call content_stamp,$(ECO_PATCHES) $(ECO_SRC_FILES) eco/make_src.py,eco-src)

$(ECO_DIR)/design.json: $(ECO_DIR)/src.sha256
	$(PYTHON) eco/make_src.py --out $(ECO_DIR) $(ECO_PATCHES)

eco-src: $(ECO_DIR)/design.json

# BENCH AND MUTANTS ON THE PATCHED COPY
eco-bench: $(ECO_DIR)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-eco-bench

eco-mutants: $(ECO_DIR)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only mutants --out $(BUILD)/signoff-eco-mutants

# SYNTHESIS OF THE PATCHED COPY
# The frozen synthesis rule, run on the copy: it gives sign-off's reference for the change.
ECO_RTL = $(addprefix $(ECO_DIR)/src/,$(RTL))
ECO_SYNTH_DIR := build/eco/synth

.PHONY: eco-synth eco-eq-final eco eco-gds
eco-synth: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL="$(ECO_RTL)"

# THE ECO ON THE ROUTED DATABASE
# Reads the frozen flow's final database and writes its own in $(ECO_OUT). The stamp holds the
# frozen layout's last stage stamp, so the ECO reruns when release 1.1's layout changes.
ECO_OUT := build/eco/layout
ECO_SCRIPT := eco/eco1.tcl

$(ECO_OUT)/eco.sha256: FORCE $(FLOW_OUT)/12_finish.sha256
	$(call content_stamp,$(ECO_SCRIPT) $(FLOW_SCRIPTS) $(PNR_ECO_HOOKS) $(FLOW_SDC) $(FLOW_SDC_HELPER) $(FLOW_OUT)/12_finish.sha256,$(PNR_VERSION))

$(ECO_OUT)/final.def: $(ECO_OUT)/eco.sha256 $(FLOW_OUT)/final.def
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: tools/tools.mk defines it))
	@mkdir -p $(ECO_OUT)
	$(FLOW_ENV) ECO_OUT=$(ECO_OUT) ECO_HOOKS=$(PNR_ECO_HOOKS) $(PNR_RUN) $(ECO_SCRIPT) > $(ECO_OUT)/eco.log 2>&1 \
	    || { tail -20 $(ECO_OUT)/eco.log; exit 1; }

$(ECO_OUT)/final.gds: $(ECO_OUT)/final.def flow/gds_merge.py $(FLOW_PLATFORM)/KLayout/asap7.lyt
	$(FLOW_PYTHON) flow/gds_merge.py --def $(ECO_OUT)/final.def --lyt $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	    --cells $(FLOW_CELL_GDS) --blackbox 'fakeram_.*' --out $(ECO_OUT)/final.next.gds > $(ECO_OUT)/gds.log 2>&1 \
	    || { tail -20 $(ECO_OUT)/gds.log; exit 1; }
	mv -f $(ECO_OUT)/final.next.gds $@

eco: $(ECO_OUT)/final.gds
