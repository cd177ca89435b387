# OWN SIGN-OFF CHECKS
# Included by the top Makefile. Every check reads the final layout in build/flow unless the variables
# below point it elsewhere. The tools come from tools/tools.mk as $(PNR_RUN) and $(SIM_GATE_RUN).

CHECKS_DIR ?= build/checks
CHECKS_LAYOUT ?= build/flow
CHECKS_NETLIST ?= $(CHECKS_LAYOUT)/final.v
CHECKS_CHAINS ?= $(CHECKS_LAYOUT)/09_scan_chains.txt
CHECKS_FLOORPLAN_DEF ?= $(CHECKS_LAYOUT)/01_floorplan.def
CHECKS_FINAL_DEF ?= $(CHECKS_LAYOUT)/final.def
CHECKS_FINAL_DB ?= $(CHECKS_LAYOUT)/final.odb
CHECKS_SPEF ?= $(wildcard $(CHECKS_LAYOUT)/final.spef)
CHECKS_PYTHON = $(or $(PYTHON),python3)

# USED SPARES
# An ECO's list of the spares it used. Every check and fault set reads it as $SPARES_USED and takes a
# listed spare as a functional cell. Empty for a layout without an ECO, where the fault sets make a used
# spare and a list of their own in a copy of their input.
CHECKS_SPARES_USED ?=

CHECKS_ENV = FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) PLATFORM_DIR=$(or $(FLOW_PLATFORM),build/platform) \
	SPARES_USED=$(CHECKS_SPARES_USED)
CHECKS_SIM = $(call SIM_GATE_RUN,{top},{files})

# NETLIST FROM A DATABASE
# With CHECKS_NETLIST_DB set, the netlist is written from that database by the router.
CHECKS_NETLIST_DB ?=
ifneq ($(CHECKS_NETLIST_DB),)
CHECKS_NETLIST = $(CHECKS_DIR)/netlist/$(basename $(notdir $(CHECKS_NETLIST_DB))).v

$(CHECKS_NETLIST): $(CHECKS_NETLIST_DB) checks/write_netlist.tcl
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: tools/tools.mk defines it))
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR_RUN) checks/write_netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
endif

# CHECKS
check-scan: $(if $(CHECKS_NETLIST_DB),$(CHECKS_NETLIST))
	$(if $(SIM_GATE_RUN),,$(error SIM_GATE_RUN is not set: tools/tools.mk defines it))
	$(CHECKS_ENV) $(CHECKS_PYTHON) checks/scan_check.py --netlist $(CHECKS_NETLIST) --chains $(CHECKS_CHAINS) \
	    --work $(CHECKS_DIR)/scan --simulator '$(call SIM_GATE_RUN,scan_tb,{files})'

check-reset-x: $(if $(CHECKS_NETLIST_DB),$(CHECKS_NETLIST))
	$(if $(SIM_GATE_RUN),,$(error SIM_GATE_RUN is not set: tools/tools.mk defines it))
	$(CHECKS_ENV) $(CHECKS_PYTHON) checks/reset_check.py --netlist $(CHECKS_NETLIST) \
	    --work $(CHECKS_DIR)/reset --simulator '$(call SIM_GATE_RUN,reset_tb,{files})'

check-layout:
	$(CHECKS_ENV) $(CHECKS_PYTHON) checks/layout_check.py --floorplan $(CHECKS_FLOORPLAN_DEF) \
	    --final $(CHECKS_FINAL_DEF) --settings flow/settings.tcl

# The table is written anew on every run, so a failed run leaves none behind.
check-clocks-table:
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: tools/tools.mk defines it))
	@mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/clock_arrival.txt
	CLOCK_DB=$(CHECKS_FINAL_DB) CLOCK_SPEF=$(CHECKS_SPEF) CLOCK_TABLE=$(CHECKS_DIR)/clock_arrival.txt $(CHECKS_ENV) \
	    $(PNR_RUN) checks/clock_arrival.tcl > $(CHECKS_DIR)/clock_arrival.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/clock_arrival.log; exit 1; }

check-clocks: check-clocks-table
	$(CHECKS_ENV) $(CHECKS_PYTHON) checks/clock_check.py $(CHECKS_DIR)/clock_arrival.txt

# FAULTS
# Each check is run on edited copies of its input and must fail there, and pass on the input itself.
check-scan-faults: $(if $(CHECKS_NETLIST_DB),$(CHECKS_NETLIST))
	$(CHECKS_ENV) $(CHECKS_PYTHON) checks/checks_faults.py scan --work $(CHECKS_DIR) --netlist $(CHECKS_NETLIST) \
	    --chains $(CHECKS_CHAINS) --simulator '$(CHECKS_SIM)'

check-reset-x-faults: $(if $(CHECKS_NETLIST_DB),$(CHECKS_NETLIST))
	$(CHECKS_ENV) $(CHECKS_PYTHON) checks/checks_faults.py reset --work $(CHECKS_DIR) --netlist $(CHECKS_NETLIST) \
	    --simulator '$(CHECKS_SIM)'

check-layout-faults:
	$(CHECKS_ENV) $(CHECKS_PYTHON) checks/checks_faults.py layout --work $(CHECKS_DIR) \
	    --final $(CHECKS_FINAL_DEF) --floorplan $(CHECKS_FLOORPLAN_DEF)

check-clocks-faults: check-clocks-table
	$(CHECKS_ENV) $(CHECKS_PYTHON) checks/checks_faults.py clocks --work $(CHECKS_DIR) \
	    --table $(CHECKS_DIR)/clock_arrival.txt --chains $(CHECKS_CHAINS)

# TARGETS
# Each step runs even when an earlier one fails, and the last line counts them.
CHECKS_STEPS := check-scan check-reset-x check-layout check-clocks check-spares
CHECKS_FAULT_STEPS := check-scan-faults check-reset-x-faults check-layout-faults check-clocks-faults check-spares-faults

checks checks-faults:
	@passed=0; failed=0; missed=""; \
	for step in $(if $(filter checks,$@),$(CHECKS_STEPS),$(CHECKS_FAULT_STEPS)); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: check-scan check-reset-x check-layout check-clocks-table check-clocks check-scan-faults \
	check-reset-x-faults check-layout-faults check-clocks-faults checks checks-faults

# SPARE CELLS
# CHECKS_SPARE_SETTINGS points the check at a copy of the settings.
CHECKS_SPARE_SETTINGS ?= flow/settings.tcl

CHECKS_SPARES_USED_ARG = $(if $(CHECKS_SPARES_USED),--used $(CHECKS_SPARES_USED))

check-spares:
	$(CHECKS_ENV) $(CHECKS_PYTHON) checks/spare_check.py --def $(CHECKS_FINAL_DEF) --settings $(CHECKS_SPARE_SETTINGS) \
	    $(CHECKS_SPARES_USED_ARG)

check-spares-faults:
	$(CHECKS_ENV) $(CHECKS_PYTHON) checks/spare_faults.py --def $(CHECKS_FINAL_DEF) \
	    --settings $(CHECKS_SPARE_SETTINGS) --work $(CHECKS_DIR) $(CHECKS_SPARES_USED_ARG)

.PHONY: check-spares check-spares-faults
