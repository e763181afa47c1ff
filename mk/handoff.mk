# ==============================================================================
# handoff.mk : hand-off views and build-time macro Liberty
# ==============================================================================

FLOW_HOME          ?= /opt/orfs/flow
HANDOFF_ODB        ?= $(or $(RESULTS),build/flow/results/asap7/sequencer/base)/6_final.odb
HANDOFF_GDS        ?= $(HANDOFF_ODB:.odb=.gds)
HANDOFF_DIR        ?= build/handoff
HANDOFF_CORNERS    ?= slow typical fast
HANDOFF_MODES      ?= func shift
HANDOFF_VTS        ?= LVT SLVT

# A trial on a database before routing sets estimated parasitics, and on one
# before the clock tree, ideal clocks
HANDOFF_PARASITICS ?= extracted
HANDOFF_CLOCKS     ?= propagated

HANDOFF_NAME        = sequencer
HANDOFF_PLATFORM    = $(FLOW_HOME)/platforms/asap7
HANDOFF_SCRIPTS     = flow/scripts
OPENROAD_HANDOFF    = openroad -no_init -no_splash -exit -threads 2

HANDOFF_KIT_slow    = SS
HANDOFF_KIT_typical = TT
HANDOFF_KIT_fast    = FF
handoff_libs        = $(foreach vt,$(HANDOFF_VTS), \
                          $(wildcard $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(HANDOFF_KIT_$(1))_nldm_2*.lib*)) \
                      $(HANDOFF_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib \
                      $(HANDOFF_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

HANDOFF_VIEW_gds     = $(HANDOFF_DIR)/$(HANDOFF_NAME).gds
HANDOFF_VIEW_lef     = $(HANDOFF_DIR)/$(HANDOFF_NAME).lef
HANDOFF_VIEW_liberty = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_NAME)_$(corner).lib)
HANDOFF_VIEW_netlist = $(HANDOFF_DIR)/$(HANDOFF_NAME).v
HANDOFF_VIEW_spef    = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_NAME)_$(corner).spef)
HANDOFF_VIEW_sdc     = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(HANDOFF_NAME)_$(mode).sdc)
HANDOFF_VIEWS        = gds lef liberty netlist spef sdc

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_VIEWS))

handoff: $(addprefix handoff-,$(HANDOFF_VIEWS))

$(foreach view,$(HANDOFF_VIEWS),$(eval handoff-$(view): $(HANDOFF_VIEW_$(view))))

# The final database and GDS come from the flow's last stage
ifdef STAMPS
$(RESULTS)/6_final.odb $(RESULTS)/6_final.gds: $(STAMPS)/final.done
endif

# ------------------------------------------------------------------------------
# Layout views
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/$(HANDOFF_NAME).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(HANDOFF_NAME).lef: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/handoff_lef.tcl $(HANDOFF_SCRIPTS)/handoff_setup.tcl
	HANDOFF_ODB=$< HANDOFF_LEF=$@ $(OPENROAD_HANDOFF) $(HANDOFF_SCRIPTS)/handoff_lef.tcl

$(HANDOFF_DIR)/$(HANDOFF_NAME).v: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/handoff_netlist.tcl $(HANDOFF_SCRIPTS)/handoff_setup.tcl
	HANDOFF_ODB=$< HANDOFF_NETLIST=$@ $(OPENROAD_HANDOFF) $(HANDOFF_SCRIPTS)/handoff_netlist.tcl

# ------------------------------------------------------------------------------
# Timing views, one session a corner or a mode
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/$(HANDOFF_NAME)_%.spef: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/handoff_spef.tcl $(HANDOFF_SCRIPTS)/handoff_setup.tcl
	HANDOFF_ODB=$< HANDOFF_CORNER=$* HANDOFF_LIBS='$(strip $(call handoff_libs,$*))' \
	    HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) HANDOFF_RCX_RULES=$(HANDOFF_PLATFORM)/rcx_patterns.rules \
	    HANDOFF_WIRE_RC=$(HANDOFF_SCRIPTS)/parasitics.tcl PLATFORM_DIR=$(HANDOFF_PLATFORM) HANDOFF_SPEF=$@ \
	    $(OPENROAD_HANDOFF) $(HANDOFF_SCRIPTS)/handoff_spef.tcl

# The model is of the functional mode, with scan_en held at 0 as sign-off
# holds it.
$(HANDOFF_DIR)/$(HANDOFF_NAME)_%.lib: $(HANDOFF_DIR)/$(HANDOFF_NAME)_%.spef $(HANDOFF_ODB) flow/constraints/func.sdc \
        $(HANDOFF_SCRIPTS)/handoff_liberty.tcl $(HANDOFF_SCRIPTS)/handoff_setup.tcl
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CORNER=$* HANDOFF_LIBS='$(strip $(call handoff_libs,$*))' \
	    HANDOFF_SPEF=$< HANDOFF_SDC=flow/constraints/func.sdc SIGNOFF_MODE=func HANDOFF_CLOCKS=$(HANDOFF_CLOCKS) \
	    HANDOFF_LIBERTY=$@ $(OPENROAD_HANDOFF) $(HANDOFF_SCRIPTS)/handoff_liberty.tcl

# Reference pins of the port budgets are taken at the slow corner
$(HANDOFF_DIR)/$(HANDOFF_NAME)_%.sdc: flow/constraints/%.sdc $(HANDOFF_DIR)/$(HANDOFF_NAME)_slow.spef $(HANDOFF_ODB) \
        $(HANDOFF_SCRIPTS)/handoff_sdc.tcl $(HANDOFF_SCRIPTS)/handoff_setup.tcl
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LIBS='$(strip $(call handoff_libs,slow))' \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$(HANDOFF_NAME)_slow.spef HANDOFF_SDC=$< SIGNOFF_MODE=$* \
	    HANDOFF_CLOCKS=$(HANDOFF_CLOCKS) HANDOFF_OUT_SDC=$@ $(OPENROAD_HANDOFF) $(HANDOFF_SCRIPTS)/handoff_sdc.tcl

# ------------------------------------------------------------------------------
# Macro Liberty for power analysis
# ------------------------------------------------------------------------------

# The specification's power of each macro is its whole power, and sign-off
# adds it to what Liberty gives. Power analysis therefore reads copies of
# the macros' Liberty without their power groups, made here and never
# committed.
MACRO_LIBERTY_DIR ?= build/liberty
MACRO_LIBERTY      = $(MACRO_LIBERTY_DIR)/fakeregfile_64x64.lib $(MACRO_LIBERTY_DIR)/fakeregfile_128x64.lib

.PHONY: macro-liberty

macro-liberty: $(MACRO_LIBERTY)

$(MACRO_LIBERTY_DIR)/%.lib: $(HANDOFF_PLATFORM)/lib/NLDM/%.lib flow/scripts/liberty_without_power.tcl
	LIBERTY_IN=$< LIBERTY_OUT=$@ openroad -no_init -no_splash -exit -threads 1 flow/scripts/liberty_without_power.tcl
