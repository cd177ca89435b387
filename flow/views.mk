# HAND-OFF VIEWS
# Built from the final routed layout into $(VIEWS_OUT). Paths are spelt out, as in flow/flow.mk.

VIEWS_FROM ?= build/flow
VIEWS_OUT ?= $(VIEWS_FROM)/views
VIEWS_KIT := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
VIEWS_ENV = $(FLOW_ENV) FLOW_OUT=$(VIEWS_FROM) VIEWS_OUT=$(VIEWS_OUT) VIEWS_LIB=$(VIEWS_OUT)/lib
VIEWS_SCRIPTS := flow/settings.tcl flow/common.tcl
VIEWS_MODELS := $(VIEWS_OUT)/frc_func_SS.lib $(VIEWS_OUT)/frc_func_FF.lib $(VIEWS_OUT)/frc_shift_SS.lib
VIEWS_SDCS := $(foreach mode,func shift,$(foreach corner,SS FF,$(VIEWS_OUT)/frc_$(mode)_$(corner).sdc))
VIEWS_LAYOUT := $(VIEWS_OUT)/frc.lef $(VIEWS_OUT)/frc.v $(VIEWS_OUT)/frc_physical.v
VIEWS_ALL := $(VIEWS_OUT)/frc.gds $(VIEWS_LAYOUT) $(VIEWS_OUT)/frc.spef $(VIEWS_SDCS) $(VIEWS_MODELS)

# RUN-TIME LIBRARIES
# The clock gates' arcs lose their 'when' condition in a copy. The timer passes no clock edge through a
# gate whose enable or test enable is held at 1, which leaves the registers behind it untimed in shift.
VIEWS_SEQ_LIBS := $(foreach vt,LVT SLVT,$(foreach corner,SS FF,$(VIEWS_OUT)/lib/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(VIEWS_OUT)/lib/%.lib: $(VIEWS_KIT)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed -e 's/^ *when : "(ENA) + (!ENA \* SE)";//' $< > $@.next
	@[ "$$(grep -c 'when : "(ENA)' $@.next)" = 0 ] || { echo "$@: clock gate condition left"; exit 1; }
	mv -f $@.next $@

# GDS
$(VIEWS_OUT)/frc.gds: $(VIEWS_FROM)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLISTS
$(VIEWS_LAYOUT) &: $(VIEWS_FROM)/12_finish.odb flow/13_views.tcl $(VIEWS_SCRIPTS)
	@mkdir -p $(VIEWS_OUT)
	$(VIEWS_ENV) $(PNR_RUN) flow/13_views.tcl > $(VIEWS_OUT)/views.log 2>&1 || { tail -20 $(VIEWS_OUT)/views.log; exit 1; }

# PARASITICS
# OpenROAD's own extraction reads the final DEF, as it can't read the router's database.
$(VIEWS_OUT)/frc.spef: $(VIEWS_FROM)/final.def flow/13_spef.tcl flow/settings.tcl $(FLOW_PLATFORM)/setRC.tcl
	@mkdir -p $(@D)
	$(VIEWS_ENV) $(OPENROAD_RUN) flow/13_spef.tcl > $(VIEWS_OUT)/spef.log 2>&1 || { tail -20 $(VIEWS_OUT)/spef.log; exit 1; }

# CONSTRAINTS
# The models are written from the mode's SDC without its driving cells. The timer would count the
# clock port's driver into every arc, and hold at the chip would look better than it is.
$(VIEWS_OUT)/sdc/frc_%_no_driver.sdc: constraints/frc_%.sdc
	@mkdir -p $(@D)
	sed -e '/^ *set_driving_cell/d' $< > $@

# Each mode's constraints as the block reads them at each corner, with the reference register of each
# port budget resolved at that corner, as sign-off does with one corner loaded. A reference picked at SS
# sat 4.6 ps off the mean at FF and moved the worst hold slack, a port path, by that much. They are
# written in OpenROAD, whose timer sign-off uses. In the router's session the SDC helper falls back to
# arrivals from report_arrival, counts the memories' clock pins as sinks and times the tree with the
# router's own delay calculation, and picked another register.
define views_sdc
$(VIEWS_OUT)/frc_$(1)_$(2).sdc: constraints/frc_$(1).sdc $(FLOW_SDC_HELPER) $(VIEWS_OUT)/frc.spef flow/13_timing_view.tcl \
	    $(VIEWS_FROM)/final.def $(VIEWS_SEQ_LIBS)
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$$< VIEW_FILE=$$@ $$(VIEWS_ENV) $$(OPENROAD_RUN) flow/13_timing_view.tcl \
	    > $(VIEWS_OUT)/frc_$(1)_$(2)_sdc.log 2>&1 || { tail -20 $(VIEWS_OUT)/frc_$(1)_$(2)_sdc.log; exit 1; }
endef
$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call views_sdc,$(mode),$(corner)))))

# TIMING MODELS
# One session for each mode and corner.
define views_model
$(VIEWS_OUT)/frc_$(1)_$(2).lib: $(VIEWS_OUT)/sdc/frc_$(1)_no_driver.sdc $(FLOW_SDC_HELPER) $(VIEWS_OUT)/frc.spef \
	    flow/13_timing_view.tcl $(VIEWS_SEQ_LIBS)
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$$< VIEW_FILE=$$@ $$(VIEWS_ENV) $$(PNR_RUN) flow/13_timing_view.tcl \
	    > $(VIEWS_OUT)/frc_$(1)_$(2).log 2>&1 || { tail -20 $(VIEWS_OUT)/frc_$(1)_$(2).log; exit 1; }
endef
$(eval $(call views_model,func,SS))
$(eval $(call views_model,func,FF))
$(eval $(call views_model,shift,SS))

views: $(VIEWS_ALL)

# READ-BACK
# The check runs its own timer sessions, up to $(TOOL_THREADS) at once with one thread each. Sign-off
# slacks come from VIEWS_SIGNOFF where that run's reports are kept, and otherwise from runs/signoff.csv.
VIEWS_CHECK_OUT ?= $(VIEWS_OUT)/check
VIEWS_CONFIG ?= signoff/frc.toml
VIEWS_SIGNOFF ?= build/signoff-full/timing
VIEWS_STA = sta -no_init -no_splash -exit -threads 1
VIEWS_CHECK = $(FLOW_PYTHON) checks/views_check.py --views $(VIEWS_OUT) --def $(VIEWS_FROM)/final.def \
	--limits signoff/frc.limits.toml --config $(VIEWS_CONFIG) --kit $(VIEWS_KIT) --sta "$(VIEWS_STA)" \
	--signoff $(VIEWS_SIGNOFF) --jobs $(TOOL_THREADS)

views-check: $(VIEWS_ALL) checks/views_check.py checks/views_sta.tcl
	$(VIEWS_CHECK) --out $(VIEWS_CHECK_OUT)

# Every edited copy must fail its check.
views-faults: $(VIEWS_ALL) checks/views_check.py checks/views_sta.tcl
	$(VIEWS_CHECK) --out $(VIEWS_OUT)/faults --faults

.PHONY: views views-check views-faults
