# LAYOUT FLOW
# Included by the top Makefile ahead of its own variables, so paths here are spelt out. The tools come
# from tools/tools.mk as $(PNR_RUN), $(PNR_VERSION) and $(OPENROAD_RUN).

FLOW_HOME ?= /opt/orfs/flow
FLOW_OUT ?= build/flow
FLOW_NETLIST ?= build/synth/frc.v
FLOW_SDC ?= constraints/frc_func.sdc
FLOW_SDC_HELPER ?= /opt/signoff/sdc.tcl
FLOW_PLATFORM ?= build/platform
FLOW_PLATFORM_FILES = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FLOW_PLATFORM)/openRoad/make_tracks.tcl \
	$(FLOW_PLATFORM)/setRC.tcl $(FLOW_PLATFORM)/fastroute.tcl
FLOW_SCRIPTS := flow/settings.tcl flow/common.tcl $(PNR_HOOKS) $(PNR_ECO_HOOKS)
FLOW_ENV = FLOW_OUT=$(FLOW_OUT) NETLIST=$(FLOW_NETLIST) SDC_FUNC=$(FLOW_SDC) PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_HOOKS=$(PNR_HOOKS) \
	ECO_HOOKS=$(PNR_ECO_HOOKS) \
	FLOW_HOME=$(FLOW_HOME)
FLOW_PYTHON = $(or $(PYTHON),python3)

# STAGE INPUTS
# Each stage also reads its own script, the settings and the stage before it.
FLOW_INPUTS_01_floorplan = $(FLOW_NETLIST) $(FLOW_PLATFORM_FILES)
FLOW_INPUTS_03_pins = $(FLOW_SDC) $(FLOW_SDC_HELPER) flow/pins_release12.txt
FLOW_INPUTS_06_place = $(FLOW_SDC) $(FLOW_SDC_HELPER) $(FLOW_OUT)/06_seeds.tcl
FLOW_INPUTS_08_repair = $(FLOW_SDC) $(FLOW_SDC_HELPER)
FLOW_INPUTS_09_cts = $(FLOW_SDC) $(FLOW_SDC_HELPER) flow/scan_reorder.tcl
FLOW_INPUTS_10_groute = $(FLOW_SDC) $(FLOW_SDC_HELPER)
FLOW_INPUTS_11_droute = $(FLOW_SDC) $(FLOW_SDC_HELPER)
FLOW_INPUTS_12_finish = $(FLOW_SDC) $(FLOW_SDC_HELPER)
FLOW_INPUTS_congestion = $(FLOW_SDC) $(FLOW_SDC_HELPER)

# CONTENT STAMPS
# A stage's stamp holds the hashes of its inputs and the stamp of the stage before, and is rewritten
# only when that text changes. The database depends on the stamp, so a stage reruns on new content,
# not on new dates.
define flow_stage
$(FLOW_OUT)/$(1).sha256: FORCE $(if $(2),$(FLOW_OUT)/$(2).sha256)
	@mkdir -p $$(@D)
	@{ echo "$$(PNR_VERSION)"; sha256sum flow/$(1).tcl $(FLOW_SCRIPTS) $$(FLOW_INPUTS_$(1)) \
	   $(if $(2),$(FLOW_OUT)/$(2).sha256); } > $$@.next
	@if cmp -s $$@.next $$@; then rm -f $$@.next; else mv -f $$@.next $$@; echo "$(1): inputs changed"; fi

$(FLOW_OUT)/$(1).odb: $(FLOW_OUT)/$(1).sha256 $(if $(2),$(FLOW_OUT)/$(2).odb) $$(FLOW_INPUTS_$(1))
	$$(if $$(PNR_RUN),,$$(error PNR_RUN is not set: tools/tools.mk defines it))
	$(FLOW_ENV) $$(PNR_RUN) flow/$(1).tcl > $(FLOW_OUT)/$(1).log 2>&1 || { tail -20 $(FLOW_OUT)/$(1).log; exit 1; }
endef

# STAGES
# The first stamp hashes the netlist, so synthesis must have written it first.
$(FLOW_OUT)/01_floorplan.sha256: $(FLOW_NETLIST)

$(eval $(call flow_stage,01_floorplan,))
$(eval $(call flow_stage,02_macros,01_floorplan))
$(eval $(call flow_stage,03_pins,02_macros))
$(eval $(call flow_stage,04_power,03_pins))
$(eval $(call flow_stage,05_scan_swap,04_power))
$(eval $(call flow_stage,05_spare_cells,05_scan_swap))
$(eval $(call flow_stage,06_place,05_spare_cells))
$(eval $(call flow_stage,07_scan_stitch,06_place))
$(eval $(call flow_stage,08_repair,07_scan_stitch))
$(eval $(call flow_stage,09_cts,08_repair))
$(eval $(call flow_stage,10_groute,09_cts))
$(eval $(call flow_stage,11_droute,10_groute))
$(eval $(call flow_stage,12_finish,11_droute))

# START PLACES
# Written from the spare-cell stage's DEF, and an input of global placement by its content.
FLOW_SEED_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

$(FLOW_OUT)/06_seeds.tcl: $(FLOW_OUT)/05_spare_cells.odb flow/seed_places.py flow/settings.tcl
	$(FLOW_PYTHON) flow/seed_places.py --def $(FLOW_OUT)/05_spare_cells.def --settings flow/settings.tcl \
	    --lef $(FLOW_SEED_LEFS) --out $@.next > $(FLOW_OUT)/06_seeds.log 2>&1 || { tail -5 $(FLOW_OUT)/06_seeds.log; exit 1; }
	mv -f $@.next $@

$(FLOW_OUT)/06_place.sha256: $(FLOW_OUT)/06_seeds.tcl

# The global-route estimate writes no database: its report stands for it.
$(FLOW_OUT)/congestion.sha256: FORCE $(FLOW_OUT)/08_repair.sha256
	@{ echo "$(PNR_VERSION)"; sha256sum flow/congestion.tcl $(FLOW_SCRIPTS) $(FLOW_INPUTS_congestion) \
	   $(FLOW_OUT)/08_repair.sha256; } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi

$(FLOW_OUT)/congestion.rpt: $(FLOW_OUT)/congestion.sha256 $(FLOW_OUT)/08_repair.odb
	$(FLOW_ENV) $(PNR_RUN) flow/congestion.tcl > $(FLOW_OUT)/congestion.log 2>&1 || { tail -20 $(FLOW_OUT)/congestion.log; exit 1; }

# PLACED LAYOUT
$(FLOW_OUT)/place.def: $(FLOW_OUT)/08_repair.odb
	cp $(FLOW_OUT)/08_repair.def $@

$(FLOW_OUT)/frc_placed.png: $(FLOW_OUT)/place.def flow/picture.tcl
	$(if $(OPENROAD_RUN),,$(error OPENROAD_RUN is not set: tools/tools.mk defines it))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ $(FLOW_ENV) $(OPENROAD_RUN) flow/picture.tcl \
	    > $(FLOW_OUT)/picture.log 2>&1 || { tail -20 $(FLOW_OUT)/picture.log; exit 1; }

# FINAL LAYOUT
# The database and DEF are written before extraction, as the router's
# patches must stay in them.
FLOW_KIT = $(FLOW_HOME)/platforms/asap7
FLOW_CELL_GDS = $(FLOW_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

# The last stage writes the netlist beside its database.
$(FLOW_OUT)/final.v: $(FLOW_OUT)/12_finish.odb ;

$(FLOW_OUT)/final.def: $(FLOW_OUT)/12_finish.odb
	cp $(FLOW_OUT)/12_finish.def $@
	cp $(FLOW_OUT)/12_finish.odb $(FLOW_OUT)/final.odb

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.def flow/gds_merge.py $(FLOW_PLATFORM)/KLayout/asap7.lyt
	$(FLOW_PYTHON) flow/gds_merge.py --def $(FLOW_OUT)/final.def --lyt $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	    --cells $(FLOW_CELL_GDS) --blackbox 'fakeram_.*' --out $(FLOW_OUT)/final.next.gds > $(FLOW_OUT)/gds.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/gds.log; exit 1; }
	mv -f $(FLOW_OUT)/final.next.gds $@

$(FLOW_OUT)/frc_routed.png: $(FLOW_OUT)/final.def flow/picture.tcl
	$(if $(OPENROAD_RUN),,$(error OPENROAD_RUN is not set: tools/tools.mk defines it))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_ROUTED=1 $(FLOW_ENV) $(OPENROAD_RUN) flow/picture.tcl \
	    > $(FLOW_OUT)/picture_routed.log 2>&1 || { tail -20 $(FLOW_OUT)/picture_routed.log; exit 1; }

# Spare-cell islands over the placement. Highlights need the GUI, which runs offscreen. The second
# picture is the register block's corner of the west strip.
$(FLOW_OUT)/frc_spares.png $(FLOW_OUT)/frc_spares_west.png &: $(FLOW_OUT)/final.def flow/spare_picture.tcl
	$(if $(OPENROAD_RUN),,$(error OPENROAD_RUN is not set: tools/tools.mk defines it))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(FLOW_OUT)/frc_spares.png PICTURE_AREA="0 0 300 201" $(FLOW_ENV) \
	    $(OPENROAD_RUN) -gui flow/spare_picture.tcl > $(FLOW_OUT)/spare_picture.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/spare_picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(FLOW_OUT)/frc_spares_west.png PICTURE_WIDTH=400 \
	    PICTURE_AREA="0 0 40 110" $(FLOW_ENV) $(OPENROAD_RUN) -gui flow/spare_picture.tcl \
	    > $(FLOW_OUT)/spare_picture_west.log 2>&1 || { tail -20 $(FLOW_OUT)/spare_picture_west.log; exit 1; }

# Overview for the README: macros by bank and way, placement, M7 feed columns and pins by edge.
$(FLOW_OUT)/frc_overview.png: $(FLOW_OUT)/final.def flow/overview.py
	$(FLOW_PYTHON) flow/overview.py --def $< --out $@ \
	    --lef $(FLOW_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    $(FLOW_KIT)/lef/fakeram_256x128.lef

# No shape may lie on M8, M9, their vias or Pad.
gds-check: $(FLOW_OUT)/final.gds
	FLOW_HOME=$(FLOW_HOME) $(FLOW_PYTHON) checks/gds_layers.py $<

# CHECKS
# The floorplan and scan targets and the banks' split into their strips are held on the placed layout,
# and every check is then seen to fail on an edited copy of it.
# The bound is release 1.1's worst bank as bank_split.py counts it on that release's place.def: bank 4
# with 2,695 of its 4,450 registers outside its own area.
BANK_SPLIT_BOUND ?= 0.605618

flow-check: $(FLOW_OUT)/place.def $(FLOW_OUT)/05_scan_swap.odb
	FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_PLATFORM) $(FLOW_PYTHON) checks/floorplan_check.py \
	    --placed $(FLOW_OUT)/place.def --floorplan $(FLOW_OUT)/05_scan_swap.def --settings flow/settings.tcl
	FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_PLATFORM) $(FLOW_PYTHON) checks/floorplan_faults.py \
	    --placed $(FLOW_OUT)/place.def --floorplan $(FLOW_OUT)/05_scan_swap.def --settings flow/settings.tcl
	FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_PLATFORM) $(FLOW_PYTHON) checks/bank_split.py \
	    --def $(FLOW_OUT)/place.def --settings flow/settings.tcl --bound $(BANK_SPLIT_BOUND) --pending signoff/pending
	FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_PLATFORM) $(FLOW_PYTHON) checks/bank_split_faults.py \
	    --def $(FLOW_OUT)/place.def --settings flow/settings.tcl --bound $(BANK_SPLIT_BOUND) --pending signoff/pending

# TARGETS
flow-floorplan: $(FLOW_OUT)/02_macros.odb
flow-pins: $(FLOW_OUT)/03_pins.odb
flow-power: $(FLOW_OUT)/04_power.odb
place: $(FLOW_OUT)/place.def
flow-congestion: $(FLOW_OUT)/congestion.rpt
flow-picture: $(FLOW_OUT)/frc_placed.png
cts: $(FLOW_OUT)/09_cts.odb
groute: $(FLOW_OUT)/10_groute.odb
route: $(FLOW_OUT)/11_droute.odb
finish: $(FLOW_OUT)/12_finish.odb
gds: $(FLOW_OUT)/final.gds
routed-picture: $(FLOW_OUT)/frc_routed.png
overview: $(FLOW_OUT)/frc_overview.png
spare-picture: $(FLOW_OUT)/frc_spares.png

.PHONY: flow-floorplan flow-pins flow-power place flow-congestion flow-picture flow-check cts groute route finish gds routed-picture overview gds-check \
	spare-picture
FORCE:

clean::
	rm -rf $(FLOW_OUT)
