TOOL_THREADS := 4

# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION = $(shell $(SYNTH) --version)
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR := laypnr
PNR_VERSION = $(shell $(PNR) --version)
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(TOOL_THREADS)

# PICTURES, VIEWS' PARASITICS AND SDC
# OpenROAD reads the DEF for these. The router draws no picture, and the views' SPEF is OpenROAD's
# extraction. In the router's session the sign-off SDC helper resolves the port budgets' reference
# register from report_arrival, counting the memories' clock pins, and picked another register than
# sign-off, so the views' SDC is written in OpenROAD.
OPENROAD_RUN = openroad -no_init -no_splash -exit -threads $(TOOL_THREADS)

# SIMULATION
SIM := poppy
SIM_VERSION = $(shell $(SIM) --version)
SIM_THREADS ?= $(TOOL_THREADS)
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS)

# The design starts from a drawn state and keeps its assertions, which a check must not drop.
# $(1) is the seed.
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(TOP)

# EQUIVALENCE
# The reference is the RTL as word-level cells, written by the synthesis tool. The checker refuses
# paths through a symbolic link and inputs in its working folder, so it runs in the real folder
# with its inputs one level below.
EQUIV := eqcheck
EQUIV_VERSION = $(shell $(EQUIV) --version)
EQUIV_JOB := tools/eqcheck.yaml.in
EQUIV_REF = $(SYNTH) ref --threads $(TOOL_THREADS)
EQUIV_REF_ARGS = --top $(1) $(foreach lib,$(2),--lib $(lib)) -o $(3) --findings $(3).findings
EQUIV_REF_REMOVE = --remove-port $(1)
EQUIV_RUN = $(EQUIV) --config

# OWN CHECKS
# The gate-level checks under checks/ run a netlist with the kit's cell models without their
# specify blocks, and the models carry a clock-to-output delay of their own. $(1) is the testbench
# top and $(2) the file list that the check writes.
SIM_GATE_RUN = $(SIM_RUN) -nospecify --top $(1) -f $(2)

# LAYOUT HOOKS
# Steps that the router does with commands of its own (flow/common.tcl, step).
PNR_HOOKS := tools/flow_hooks.tcl

# ECO HOOKS
# Steps of the routed stage's edits, and of an ECO script, that the router does with commands of its own.
PNR_ECO_HOOKS := tools/eco_hooks.tcl
