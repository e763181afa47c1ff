# ==============================================================================
# Makefile : sequencer flow stages, checks and sign-off runs
# ==============================================================================

FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 8
# Detailed routing runs at its own thread count, which does not change its
# result. R26 routed at 14 threads exactly as R25 did at 10, with a peak of
# 35.5 GB, so nothing else large may run beside it.
ROUTE_CORES ?= 14
FLOW_WORK  ?= $(CURDIR)/build/flow
SIGNOFF    ?= signoff

RESULTS    = $(FLOW_WORK)/results/asap7/sequencer/base
STAMPS     = $(FLOW_WORK)/stamps
CONFIG     = signoff/sequencer.toml

# The platform's own list, with DFFHQx4 added because it has no scan twin.
# Synthesis maps to LVT alone, and repair may use SLVT later.
DONT_USE_FLOW  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
DONT_USE_SYNTH = $(DONT_USE_FLOW) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place cts grt route eco final check-floorplan picture early ci clean FORCE

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

# Each stage reruns when the content of its inputs changes: the hash of the
# files, settings and config.mk section below is rewritten only when it
# differs. Synthesis takes config.mk up to its floorplan section.
RTL_FILES        = $(or $(VERILOG_FILES),$(sort $(shell find rtl -name '*.sv')))
SCRIPTS          = flow/scripts
INPUTS_synth     = $(RTL_FILES) flow/constraints/func.sdc
INPUTS_floorplan = $(addprefix $(SCRIPTS)/,outline.tcl floorplan.tcl pins.tcl macros.tcl pdn.tcl \
                       scan.tcl vt_share.tcl parasitics.tcl)
INPUTS_place     = $(addprefix $(SCRIPTS)/,corner.tcl place.tcl outline.tcl scan.tcl repair_end.tcl vt_share.tcl)
INPUTS_cts       = $(addprefix $(SCRIPTS)/,cts.tcl cts_repair.tcl clock_slew.tcl scan.tcl scan_order.tcl hold_leftovers.tcl repair_end.tcl \
                       vt_share.tcl)
INPUTS_route     = $(addprefix $(SCRIPTS)/,grt_repair.tcl grt_end.tcl clock_slew.tcl scan.tcl hold_leftovers.tcl \
                       repair_end.tcl vt_share.tcl)
INPUTS_droute    =
INPUTS_eco       = $(addprefix $(SCRIPTS)/,eco_extract.tcl eco_shift.tcl eco.tcl pin_reach.tcl eco_route.tcl hold_leftovers.tcl scan.tcl \
                       final.tcl) flow/constraints/func.sdc flow/constraints/shift.sdc flow/constraints/shift_functional_d.tcl
INPUTS_final     = $(SCRIPTS)/final.tcl
SETTINGS_synth   = $(DONT_USE_SYNTH) $(NUM_CORES)
SETTINGS_flow    = $(DONT_USE_FLOW) $(NUM_CORES)

config_section   = awk 'prev ~ /^\# -+$$/ && /^\# [A-Z]/ { on = ($$0 == "\# $(1)") } { prev = $$0 } on' flow/config.mk
CONFIG_synth     = awk '/^\# Floorplan$$/ { exit } { print }' flow/config.mk
CONFIG_floorplan = $(call config_section,Floorplan)
CONFIG_place     = $(call config_section,Placement)
CONFIG_cts       = $(call config_section,Clock tree)
CONFIG_route     = $(call config_section,Routing)
CONFIG_droute    = $(call config_section,Detailed routing)
CONFIG_eco       = $(call config_section,ECO)
CONFIG_final     = $(call config_section,Final)

FORCE:

$(STAMPS)/%.hash: FORCE
	@mkdir -p $(STAMPS)
	@{ echo '$(SETTINGS_$(if $(filter synth,$*),synth,flow))'; cat $(INPUTS_$*); $(CONFIG_$*); } \
	    | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	$(ORFS) clean_synth
	$(ORFS) DONT_USE_CELLS='$(DONT_USE_SYNTH)' synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/synth.done $(STAMPS)/floorplan.hash
	$(ORFS) DONT_USE_CELLS='$(DONT_USE_FLOW)' do-floorplan
	touch $@

$(STAMPS)/global_place.done: $(STAMPS)/floorplan.done $(STAMPS)/place.hash
	$(ORFS) DONT_USE_CELLS='$(DONT_USE_FLOW)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place.done: $(STAMPS)/global_place.done
	$(ORFS) DONT_USE_CELLS='$(DONT_USE_FLOW)' do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.hash
	$(ORFS) DONT_USE_CELLS='$(DONT_USE_FLOW)' do-cts
	touch $@

# Global and detailed routing are stamped apart, so that detailed routing,
# the longest step, can start again from the saved global route.
$(STAMPS)/grt.done: $(STAMPS)/cts.done $(STAMPS)/route.hash
	$(ORFS) DONT_USE_CELLS='$(DONT_USE_FLOW)' do-5_1_grt
	touch $@

$(STAMPS)/route.done: $(STAMPS)/grt.done $(STAMPS)/droute.hash
	$(ORFS) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS='$(DONT_USE_FLOW)' do-5_2_route do-5_3_fillcell do-5_route \
	    do-5_route.sdc
	touch $@

# Timing ECO on the routed database: extraction in a session of its own,
# the shift mode's hold endpoints listed in another, then the repairs, legalization of the changed cells and the global route of
# their nets, then their detailed route in a session of its own. It starts
# from the router's database each time and writes 5_route.odb and the chain
# list. Pins that a kept wire reaches away from every access point are
# listed before the route (pin_reach.tcl), and their nets lose their wires.
# Where the router still stops on a pin without an access point, the route
# session lists the pin and ends, and a new session takes the wires of the
# listed pins' nets away and routes again, up to ECO_ROUTE_SESSIONS in all.
ECO_ROUTE_SESSIONS ?= 5

$(STAMPS)/eco.done: $(STAMPS)/route.done $(STAMPS)/eco.hash
	$(ORFS) DONT_USE_CELLS='$(DONT_USE_FLOW)' run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/eco_extract.tcl
	$(ORFS) DONT_USE_CELLS='$(DONT_USE_FLOW)' run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/eco_shift.tcl
	$(ORFS) DONT_USE_CELLS='$(DONT_USE_FLOW)' run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/eco.tcl
	PIN_REACH_IN=$(RESULTS)/5_4_eco_grt.odb PIN_REACH_OUT=$(RESULTS)/5_4_eco_unreached.txt \
	    $(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/pin_reach.tcl RUN_LOG_NAME_STEM=5_4_eco_pin_reach
	@for session in $$(seq 1 $(ECO_ROUTE_SESSIONS)); do \
	    listed=$$(wc -l < $(RESULTS)/5_4_eco_unreached.txt); \
	    echo "ECO route: session $$session, $$listed pins listed"; \
	    if $(ORFS) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS='$(DONT_USE_FLOW)' run \
	        RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route_$$session; then \
	        exit 0; \
	    fi; \
	    if [ $$(wc -l < $(RESULTS)/5_4_eco_unreached.txt) -le $$listed ]; then \
	        echo "ECO route: session $$session failed with no new pin listed"; exit 1; \
	    fi; \
	done; \
	echo "ECO route: no clean route in $(ECO_ROUTE_SESSIONS) sessions"; exit 1
	touch $@

$(STAMPS)/final.done: $(STAMPS)/eco.done $(STAMPS)/final.hash
	$(ORFS) DONT_USE_CELLS='$(DONT_USE_FLOW)' do-finish do-gds
	touch $@

synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place:     $(STAMPS)/place.done
cts:       $(STAMPS)/cts.done
grt:       $(STAMPS)/grt.done
route:     $(STAMPS)/route.done
eco:       $(STAMPS)/eco.done
final:     $(STAMPS)/final.done

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

CHECK_ODB ?= $(RESULTS)/3_place.odb

check-floorplan:
	CHECK_ODB=$(CHECK_ODB) CHECK_FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb CHECK_CONFIG=flow/config.mk \
	    openroad -no_init -no_splash -exit -threads 1 $(SCRIPTS)/check_floorplan.tcl

# Layout picture of a database, drawn by KLayout from its boxes
PICTURE_ODB ?= $(RESULTS)/3_place.odb
PICTURE_PNG ?= build/picture/sequencer.png

picture:
	mkdir -p $(dir $(PICTURE_PNG))
	PICTURE_ODB=$(abspath $(PICTURE_ODB)) PICTURE_BOXES=$(PICTURE_PNG:.png=.boxes) \
	    openroad -no_init -no_splash -exit -threads 1 $(SCRIPTS)/picture_dump.tcl
	PICTURE_BOXES=$(PICTURE_PNG:.png=.boxes) PICTURE_PNG=$(PICTURE_PNG) \
	    $${PYTHON_EXE:-python3} $(SCRIPTS)/picture.py

early: $(STAMPS)/place.done macro-liberty
	$(SIGNOFF) run $(CONFIG) -j $(NUM_CORES) --early $(RESULTS)/3_place.odb --out build/signoff/early

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every level: the whole sign-off run on the base's final database and the
# project's own checks, then the reduced outline, built as an ECO on that
# database, with its sign-off run and its pin check (mk/reduced.mk). Each
# part runs, and any failure fails the target.
SIGNOFF_OUT ?= build/signoff/sequencer
OWN_CHECKS   = check-floorplan check-reset-x check-reset-x-final check-scan check-vt check-clocks check-shift-exceptions

# The sign-off runs record their main figures in runs/signoff.csv, which is
# committed after the run. SIGNOFF_RECORD= leaves the file as it is, and the
# check record then compares the run with it.
SIGNOFF_RECORD ?= --record
export SIGNOFF_RECORD

.PHONY: signoff signoff-base own-checks

# The base's sign-off run and own checks come first, then the reduced
# outline's build. A sign-off run beside a route (about 35 GB) leaves too
# little of the machine's 47 GB, and one such pair killed R26's reduced route.
SIGNOFF_JOBS ?= $(NUM_CORES)

signoff: $(STAMPS)/final.done macro-liberty
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory -f mk/reduced.mk signoff-reduced REDUCED_START=$(RESULTS)/6_final.odb || status=1; \
	exit $$status

signoff-base: $(STAMPS)/final.done macro-liberty
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks: $(STAMPS)/final.done
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	    echo "==== $$check"; \
	    $(MAKE) --no-print-directory $$check CHECK_ODB=$(RESULTS)/6_final.odb || { failed=$$((failed + 1)); echo "==== $$check failed"; }; \
	done; \
	echo "own checks: $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The bench with coverage and mutants, the flow through global placement, the
# early sign-off run on the placed database and the floorplan check, and for
# the reduced outline, its configuration against the lock and the design, and
# the pin comparison on its two cases. The bench runs beside the flow, on its
# own threads. Every step runs, and each counts.
CI_STEPS      = ci-flow ci-early ci-floorplan ci-reduced
CI_BENCH_LOG  = build/ci/bench.log
CI_BENCH_JOBS = 4

ci:
	@mkdir -p $(dir $(CI_BENCH_LOG))
	@$(MAKE) --no-print-directory ci-bench > $(CI_BENCH_LOG) 2>&1 & bench=$$!; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "==== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "==== $$step failed"; fi; \
	done; \
	echo "==== ci-bench"; \
	if wait $$bench; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	cat $(CI_BENCH_LOG); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci-bench ci-flow ci-early ci-floorplan ci-reduced

ci-bench:
	$(SIGNOFF) run $(CONFIG) -j $(CI_BENCH_JOBS) --only lock,design,bench,coverage,mutants --out build/ci/bench

ci-flow: $(STAMPS)/global_place.done

ci-early: macro-liberty
	$(SIGNOFF) run $(CONFIG) -j $(NUM_CORES) --early $(RESULTS)/3_3_place_gp.odb --out build/ci/early

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(RESULTS)/3_3_place_gp.odb

# The reduced outline is an ECO on the routed base, which CI does not build.
# So CI reads its configuration and design, runs its early sign-off on the
# frozen netlist (the base's synthesized one, which CI has), and runs the pin
# comparison on its cases.
ci-reduced:
	$(SIGNOFF) run signoff/sequencer_reduced.toml -j $(NUM_CORES) --only lock,design --out build/ci/reduced
	$(SIGNOFF) run signoff/sequencer_reduced.toml -j $(NUM_CORES) --early $(RESULTS)/1_2_yosys.v --out build/ci/reduced_early
	$(MAKE) --no-print-directory -f mk/reduced.mk check-pins-cases

# Project checks: four-state reset, scan shift, SLVT share, clocks
include mk/checks.mk

# Hand-off views of the final database
include mk/handoff.mk

# Testbench at 12 wave slots, outside the sign-off bench
include mk/bench.mk

# Clock tree and hold endpoint reports, and the power split by class
include mk/tree.mk
include mk/power.mk

# ------------------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------------------

clean:
	rm -rf $(FLOW_WORK) build/signoff/early build/ci
