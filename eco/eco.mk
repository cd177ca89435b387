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
