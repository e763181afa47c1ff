# ==============================================================================
# reduced.mk : outline change on the base final database
# ==============================================================================

# Run from the project's root: make -f mk/reduced.mk reduced

FLOW_HOME      ?= /opt/orfs/flow
NUM_CORES      ?= 4
# The outline and global-route stages run at their own thread count, the one
# R18 ran them at: a stage repeats exactly only at a fixed count.
REDUCED_PLACE_CORES ?= 2
# Detailed routing runs at its own thread count, as in the base flow
REDUCED_ROUTE_CORES ?= 10
PYTHON_EXE     ?= python3
SIGNOFF        ?= signoff

REDUCED_START  ?= build/flow/results/asap7/sequencer/base/6_final.odb
REDUCED_WORK   ?= build/reduced
REDUCED_RESULTS = $(REDUCED_WORK)/results/asap7/sequencer/reduced
REDUCED_CONFIG  = signoff/sequencer_reduced.toml
SCRIPTS         = flow/scripts

# The base flow's list of cells that placement and repair may not use
DONT_USE_FLOW  ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# The strip that the SIMD row takes from the south edge: 8% of the base height
# of 158.4 um, 66 steps of 0.192 um
REDUCED_STRIP            = 12.672

# How far the cells of the removed rows may move to a free site (um, x and y)
REDUCED_MAX_DISPLACEMENT = 60 30

# Macros within REDUCED_BANK_GAP um of the new edge (the SGPR banks) move up
# by REDUCED_BANK_SHIFT um, 32 rows and 45 M4 tracks, so that the rows below
# them keep 13.2 um against the 5.67 um that the strip leaves, and the south
# band up to REDUCED_COMPRESS_TOP um is pressed into the kept rows below
# that height (runs/R18, reduce_outline.tcl).
REDUCED_BANK_SHIFT       = 8.64
REDUCED_BANK_GAP         = 10
REDUCED_COMPRESS_TOP     = 45

# Global-route derating of M2 and M3 for the nets routed again. The base's
# 0.65 and 0.5 leave the detailed router room for pin access on a route of
# the whole die. Here the kept wires already stand as blockages, and with the
# base's figures on top the route of about 6,500 nets overflowed 144 gcells
# in the channel below the SGPR banks, which the strip narrows from 19.44 to
# 6.77 um; with the platform's 0.25 it had none (runs/R15).
REDUCED_GRT_ADJUST_M2    = 0.25
REDUCED_GRT_ADJUST_M3    = 0.25

REDUCED_ENV  = REDUCED_START_ODB=$(abspath $(REDUCED_START)) REDUCED_STRIP=$(REDUCED_STRIP) \
               REDUCED_MAX_DISPLACEMENT='$(REDUCED_MAX_DISPLACEMENT)' \
               REDUCED_BANK_SHIFT=$(REDUCED_BANK_SHIFT) REDUCED_BANK_GAP=$(REDUCED_BANK_GAP) REDUCED_COMPRESS_TOP=$(REDUCED_COMPRESS_TOP)
REDUCED_ORFS = $(REDUCED_ENV) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(REDUCED_WORK)) \
               FLOW_VARIANT=reduced NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_FLOW)' \
               GRT_ADJUST_M2=$(REDUCED_GRT_ADJUST_M2) GRT_ADJUST_M3=$(REDUCED_GRT_ADJUST_M3)

.PHONY: reduced reduced-outline reduced-grt reduced-route reduced-eco check-pins check-pins-planted check-pins-cases \
        pin-table signoff-reduced

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

# As in the base flow, each stage reruns when the content of its inputs
# changes, not their dates, so that a checkout laid anew beside an earlier
# build/ does not build the level again. The first stage takes the base's
# final database and chain list among its inputs; the repair stages take
# flow/config.mk whole, whose margins they read.
REDUCED_STAMPS          = $(REDUCED_WORK)/stamps
REDUCED_SETTINGS        = $(REDUCED_ENV) $(DONT_USE_FLOW) $(NUM_CORES) $(REDUCED_PLACE_CORES) $(REDUCED_ROUTE_CORES) \
                          $(REDUCED_GRT_ADJUST_M2) $(REDUCED_GRT_ADJUST_M3) $(REDUCED_ROUTE_SESSIONS)
REDUCED_INPUTS_outline  = $(REDUCED_START) $(dir $(REDUCED_START))scan_chains.tsv \
                          $(SCRIPTS)/reduce_outline.tcl $(SCRIPTS)/pdn.tcl
REDUCED_INPUTS_grt      = $(SCRIPTS)/reduce_grt.tcl $(SCRIPTS)/parasitics.tcl $(SCRIPTS)/hold_leftovers.tcl \
                          $(SCRIPTS)/repair_end.tcl $(SCRIPTS)/vt_share.tcl $(SCRIPTS)/final.tcl flow/constraints/func.sdc flow/config.mk
REDUCED_INPUTS_route    = $(SCRIPTS)/reduce_route.tcl $(SCRIPTS)/pin_reach.tcl $(SCRIPTS)/parasitics.tcl
REDUCED_INPUTS_eco      = $(SCRIPTS)/reduce_extract.tcl $(SCRIPTS)/final.tcl $(SCRIPTS)/reduce_shift.tcl \
                          $(SCRIPTS)/reduce_eco.tcl $(SCRIPTS)/eco_passes.tcl $(SCRIPTS)/parasitics.tcl \
                          $(SCRIPTS)/hold_leftovers.tcl $(SCRIPTS)/repair_end.tcl $(SCRIPTS)/vt_share.tcl \
                          $(SCRIPTS)/reduce_route.tcl $(SCRIPTS)/pin_reach.tcl \
                          flow/constraints/func.sdc flow/constraints/shift.sdc flow/constraints/shift_functional_d.tcl \
                          flow/config.mk
REDUCED_INPUTS_final    = $(SCRIPTS)/final.tcl

FORCE:

$(REDUCED_STAMPS)/%.hash: FORCE
	@mkdir -p $(REDUCED_STAMPS)
	@{ echo '$(REDUCED_SETTINGS)'; cat $(REDUCED_INPUTS_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Outline, south pins, power grid and the cells of the removed rows. The scan
# chains are the base's.
$(REDUCED_STAMPS)/outline.done: $(REDUCED_STAMPS)/outline.hash
	$(REDUCED_ORFS) NUM_CORES=$(REDUCED_PLACE_CORES) run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/reduce_outline.tcl \
	    RUN_LOG_NAME_STEM=reduced_1_outline
	cp $(dir $(REDUCED_START))scan_chains.tsv $(REDUCED_RESULTS)/scan_chains.tsv
	touch $@

# Setup and hold repair on the parasitics of the kept wires, then global
# route of the nets without wires
$(REDUCED_STAMPS)/grt.done: $(REDUCED_STAMPS)/outline.done $(REDUCED_STAMPS)/grt.hash
	$(REDUCED_ORFS) NUM_CORES=$(REDUCED_PLACE_CORES) run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/reduce_grt.tcl \
	    RUN_LOG_NAME_STEM=reduced_2_grt
	touch $@

# Detailed route of the nets without wires, then fill. Pins that a kept
# wire reaches away from every access point are listed first
# (pin_reach.tcl). Where the router still stops on a pin without an access
# point, the session lists the pin and ends, and a new session takes the
# wires of the listed pins' nets away and routes again, up to
# REDUCED_ROUTE_SESSIONS in all (reduce_route.tcl).
REDUCED_ROUTE_SESSIONS ?= 5

define reduced_route
	PIN_REACH_IN=$(abspath $(REDUCED_RESULTS))/$(1).odb PIN_REACH_OUT=$(abspath $(REDUCED_RESULTS))/$(2)_unreached.txt \
	    $(REDUCED_ORFS) NUM_CORES=$(REDUCED_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/pin_reach.tcl \
	    RUN_LOG_NAME_STEM=$(2)_pin_reach
	@for session in $$(seq 1 $(REDUCED_ROUTE_SESSIONS)); do \
	    listed=$$(wc -l < $(REDUCED_RESULTS)/$(2)_unreached.txt); \
	    echo "Reduced route: $(2), session $$session, $$listed pins listed"; \
	    if REDUCED_ROUTE_IN=$(1) REDUCED_ROUTE_OUT=$(2) $(REDUCED_ORFS) NUM_CORES=$(REDUCED_ROUTE_CORES) run \
	        RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/reduce_route.tcl RUN_LOG_NAME_STEM=$(2)_$$session; then \
	        exit 0; \
	    fi; \
	    if [ $$(wc -l < $(REDUCED_RESULTS)/$(2)_unreached.txt) -le $$listed ]; then \
	        echo "Reduced route: session $$session failed with no new pin listed"; exit 1; \
	    fi; \
	done; \
	echo "Reduced route: no clean route in $(REDUCED_ROUTE_SESSIONS) sessions"; exit 1
endef

$(REDUCED_STAMPS)/route.done: $(REDUCED_STAMPS)/grt.done $(REDUCED_STAMPS)/route.hash
	$(call reduced_route,reduced_2_grt,reduced_3_route)
	touch $@

# Parasitics of the routed database in a session of its own, the shift
# mode's hold endpoints listed in another, then the timing ECO read with
# every net extracted, and detailed route of the nets
# that it changed. The stock final stage reads 5_route.odb and its SDC.
$(REDUCED_STAMPS)/eco.done: $(REDUCED_STAMPS)/route.done $(REDUCED_STAMPS)/eco.hash
	REDUCED_STAGE=reduced_3_route $(REDUCED_ORFS) run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/reduce_extract.tcl \
	    RUN_LOG_NAME_STEM=reduced_3_route_extract
	$(REDUCED_ORFS) run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/reduce_shift.tcl RUN_LOG_NAME_STEM=reduced_3_route_shift
	$(REDUCED_ORFS) run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/reduce_eco.tcl RUN_LOG_NAME_STEM=reduced_4_eco
	$(call reduced_route,reduced_4_eco,5_route)
	touch $@

# The stock final stage: extraction, drop analysis, 6_final.odb and the GDS
$(REDUCED_STAMPS)/final.done: $(REDUCED_STAMPS)/eco.done $(REDUCED_STAMPS)/final.hash
	$(REDUCED_ORFS) do-finish do-gds
	touch $@

reduced-outline: $(REDUCED_STAMPS)/outline.done
reduced-grt:     $(REDUCED_STAMPS)/grt.done
reduced-route:   $(REDUCED_STAMPS)/route.done
reduced-eco:     $(REDUCED_STAMPS)/eco.done
reduced:         $(REDUCED_STAMPS)/final.done

# ------------------------------------------------------------------------------
# Placement judged on a global route of every net
# ------------------------------------------------------------------------------

# Analysis only (grt_judge.tcl): JUDGE_ODB timed on a global route of the
# whole design with the base flow's derating, in JUDGE_WORK. R18 compared
# placements of the outline change and the base's final database with it.
JUDGE_ODB  ?= $(REDUCED_RESULTS)/reduced_2_grt.odb
JUDGE_WORK ?= build/judge

.PHONY: judge-grt

judge-grt:
	JUDGE_DATABASE=$(abspath $(JUDGE_ODB)) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(JUDGE_WORK)) FLOW_VARIANT=judge \
	    NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_FLOW)' \
	    run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/grt_judge.tcl RUN_LOG_NAME_STEM=judge_grt

# ------------------------------------------------------------------------------
# Kept pins against the base pin placement
# ------------------------------------------------------------------------------

CHECK_PINS_ODB ?= $(REDUCED_RESULTS)/6_final.odb
PINS_WORK       = $(REDUCED_WORK)/pins
OPENROAD_CHECK  = openroad -no_init -no_splash -exit -threads 1
COMPARE_PINS    = $(PYTHON_EXE) $(SCRIPTS)/compare_pins.py --strip $(REDUCED_STRIP)

# Both tables are written afresh on every run, so that a check never judges
# an older table than its database.
check-pins:
	PIN_DUMP_ODB=$(REDUCED_START) PIN_DUMP_TSV=$(PINS_WORK)/base.tsv $(OPENROAD_CHECK) $(SCRIPTS)/pin_dump.tcl
	PIN_DUMP_ODB=$(CHECK_PINS_ODB) PIN_DUMP_TSV=$(PINS_WORK)/reduced.tsv $(OPENROAD_CHECK) $(SCRIPTS)/pin_dump.tcl
	$(COMPARE_PINS) $(PINS_WORK)/base.tsv $(PINS_WORK)/reduced.tsv

# The comparison on the cases of tests/cases/reduced_pins: the good one
# passes and the planted one fails on its pin
check-pins-cases:
	PYTHON_EXE=$(PYTHON_EXE) bash tests/cases/reduced_pins/run.sh

# The planted case alone, which must fail
check-pins-planted:
	$(COMPARE_PINS) tests/cases/reduced_pins/base.tsv tests/cases/reduced_pins/reduced_moved.tsv

# ------------------------------------------------------------------------------
# Pin table of the integration notes
# ------------------------------------------------------------------------------

PIN_TABLE_ODB ?= $(REDUCED_RESULTS)/6_final.odb

pin-table:
	PIN_DUMP_ODB=$(PIN_TABLE_ODB) PIN_DUMP_TSV=$(PINS_WORK)/table.tsv $(OPENROAD_CHECK) $(SCRIPTS)/pin_dump.tcl
	$(PYTHON_EXE) $(SCRIPTS)/pin_table.py $(PINS_WORK)/table.tsv --output doc/integration_pins.rst \
	    --source build/reduced/results/asap7/sequencer/reduced/$(notdir $(PIN_TABLE_ODB))

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The views of mk/handoff.mk, written from the reduced final database into a
# folder of their own. The cell keeps the name sequencer.
HANDOFF_REDUCED_DIR ?= build/handoff/sequencer_reduced

.PHONY: handoff-reduced

handoff-reduced: $(REDUCED_STAMPS)/final.done
	$(MAKE) --no-print-directory -f mk/handoff.mk handoff HANDOFF_ODB=$(REDUCED_RESULTS)/6_final.odb \
	    HANDOFF_GDS=$(REDUCED_RESULTS)/6_final.gds HANDOFF_DIR=$(HANDOFF_REDUCED_DIR)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The sign-off run of the reduced outline, its own pin check, and the
# project's own checks on its final database: four-state reset on the final
# netlist, scan shift, SLVT share, clocks and shift-mode exceptions. The
# floorplan check holds the base floorplan's targets (doc/spec.rst, 9.6).
# Each runs, and any failure fails the target.
SIGNOFF_REDUCED_OUT ?= build/signoff/sequencer_reduced
REDUCED_OWN_CHECKS   = check-reset-x-final check-scan check-vt check-clocks check-shift-exceptions

# As in the Makefile: the run records its figures unless SIGNOFF_RECORD is
# set empty
SIGNOFF_RECORD ?= --record

signoff-reduced: $(REDUCED_STAMPS)/final.done
	@$(MAKE) --no-print-directory macro-liberty
	@status=0; \
	$(SIGNOFF) run $(REDUCED_CONFIG) -j $(NUM_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_REDUCED_OUT) || status=1; \
	$(MAKE) --no-print-directory -f mk/reduced.mk check-pins || status=1; \
	$(MAKE) --no-print-directory -f mk/reduced.mk reduced-own-checks || status=1; \
	exit $$status

.PHONY: reduced-own-checks

reduced-own-checks: $(REDUCED_STAMPS)/final.done
	@failed=0; \
	for check in $(REDUCED_OWN_CHECKS); do \
	    echo "==== $$check (sequencer_reduced)"; \
	    $(MAKE) --no-print-directory -f Makefile $$check CHECKS_RESULTS=$(REDUCED_RESULTS) \
	        CHECKS_WORK=$(REDUCED_WORK)/checks || { failed=$$((failed + 1)); echo "==== $$check failed"; }; \
	done; \
	echo "own checks, sequencer_reduced: $$failed failed"; \
	test $$failed -eq 0
