# ==============================================================================
# config.mk : OpenROAD-flow-scripts settings for the sequencer
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)

# ------------------------------------------------------------------------------
# Design and platform
# ------------------------------------------------------------------------------

export DESIGN_NAME      = sequencer
export DESIGN_NICKNAME  = sequencer
export PLATFORM         = asap7

export PROJECT_SCRIPTS  = $(PROJECT_DIR)/flow/scripts
export FUNC_SDC         = $(PROJECT_DIR)/flow/constraints/func.sdc

# test_mode selects the ring node's clock ahead of the registers that the port
# budgets count from, and the stock metrics' report_checks never ends on such a
# clock once the tree is built. Timing is reported by the project's own runs.
export SKIP_REPORT_METRICS = 1

# LVT is the base Vt. Synthesis maps to LVT alone (the Makefile bars SLVT
# there), and repair may swap critical cells to SLVT, which the repair hooks
# hold to 25% of the cells.
export ASAP7_USE_VT     = LVT SLVT
export SLVT_SHARE_MAX   = 0.25

MACRO_MASTERS           = fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS  = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Synthesis maps at the slow corner, and every later stage repairs setup at
# the slow corner and hold at the fast one. The macros have a typical view
# only, which both corners load.
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export VERILOG_FILES          = $(sort $(shell find $(PROJECT_DIR)/rtl -name '*.sv'))
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(FUNC_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 1250

# The stock adder map and Yosys's own ABC pass give slow logic at this clock.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The box is W x H with W = 1.6 H. H is a multiple of 2.4 um, so that the
# 8% strip of the later outline change is a whole number of 0.192 um steps,
# the common pitch of M4 and M6. The first synthesis fixes H at 42% of the
# L-shaped core.
export OUTLINE_HEIGHT   = 158.4
export OUTLINE_WIDTH   := $(shell awk 'BEGIN { printf "%.3f", 1.6 * $(OUTLINE_HEIGHT) }')
export OUTLINE_MARGIN   = 1.08

export DIE_AREA         = 0 0 $(OUTLINE_WIDTH) $(OUTLINE_HEIGHT)
export CORE_AREA        = $(shell awk 'BEGIN { m = $(OUTLINE_MARGIN); \
                            printf "%.3f %.3f %.3f %.3f", m, m, $(OUTLINE_WIDTH) - m, $(OUTLINE_HEIGHT) - m }')

export POST_FLOORPLAN_TCL  = $(PROJECT_SCRIPTS)/floorplan.tcl
export IO_CONSTRAINTS      = $(PROJECT_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_SCRIPTS)/macros.tcl
export PDN_TCL             = $(PROJECT_SCRIPTS)/pdn.tcl
export LAYER_PARASITICS_FILE = $(PROJECT_SCRIPTS)/parasitics.tcl

export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# Signals route on M2 to M7. M8 and M9 carry only the power grid.
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# Timing repair margins (ps), derived in the specification's timing section
# from the difference between global-route estimates and extracted slack
export TNS_END_PERCENT     = 100
export SETUP_SLACK_MARGIN  = 20
export HOLD_SLACK_MARGIN   = 8

# Slew and capacitance repair keeps this share (%) below the Liberty limits
export SLEW_MARGIN         = 20
export CAP_MARGIN          = 20

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The placer's own congestion estimate stays above its target here however far
# it inflates cells, while the global router finds no overflow at about 26%
# usage on the same placement. Routability is left to the global router.
# At a target of 0.62 the cells packed into a band across the middle of the L
# at about that density, with the south of the core nearly empty, and the
# detailed router had done 80% of its first pass after 81 minutes (R07). The
# cells fill 37% of the rows after the floorplan and about 46% once the tree
# and hold repair are in, so the target is set just above the latter.
export PLACE_DENSITY          = 0.48
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL   = $(PROJECT_SCRIPTS)/corner.tcl
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_SCRIPTS)/place.tcl
export POST_RESIZE_TCL        = $(PROJECT_SCRIPTS)/repair_end.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, so timing repair waits for
# the hook that reads the SDC again once the tree is built.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_SCRIPTS)/cts.tcl
export POST_CTS_TCL           = $(PROJECT_SCRIPTS)/cts_repair.tcl

# Leaf clusters of at most 12 sinks within 30 um, and gated subtrees kept to
# the free tree's depth (specification, clock tree section). The builder's
# double-spacing rule on the gated subtrees' top nets made the router's tiles
# around their clustered buffers 10 to 40 times slower than the rest, and
# routing windows took 55 to 71% less time without it (runs/R12), so no
# rule is applied.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
                                -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_buffer BUFx8_ASAP7_75t_L \
                                -sink_clustering_size 12 -sink_clustering_max_diameter 30

# Clock gates take this size before the tree is built, and a gate whose
# registers spread over more than CTS_GATE_SPAN um, or number more than
# CTS_GATE_SINKS, gets copies; each gate drives its registers directly
export CTS_CLOCK_GATE         = ICGx4_ASAP7_75t_L
export CTS_GATE_SPAN          = 30
export CTS_GATE_SINKS         = 12

# The free registers' branch takes up to CTS_FREE_DELAY_LIMIT of these
# buffers, so that the free registers land with the gated ones
export CTS_FREE_DELAY_BUFFER  = BUFx16f_ASAP7_75t_L
export CTS_FREE_DELAY_LIMIT   = 6

# A gate whose registers land more than CTS_GATE_TOLERANCE + 4 ps before
# the free registers' mean after the sizing below takes a delay buffer
# ahead of it (ps)
export CTS_GATE_TOLERANCE     = 8

# Cells that drive register clock pins only, clock gates and the core
# tree's leaf buffers, take the next size of their list, in up to
# CTS_BALANCE_ROUNDS rounds, while their registers land more than
# CTS_BALANCE_TOLERANCE ps off the core registers' mean. The gate list stops
# at ICGx5: the DC gates load the free-running tree with 6.2 fF of clock
# input against 2.3 fF, and in R27 594 of 1,198 gates ended at ICGx8DC. A
# gate still slow at ICGx5 gets a copy for its far registers instead.
export CTS_GATE_SIZES         = ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L \
                                ICGx5_ASAP7_75t_L
export CTS_LEAF_SIZES         = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
                                BUFx16f_ASAP7_75t_L
export CTS_BALANCE_TOLERANCE  = 5
export CTS_BALANCE_ROUNDS     = 5

# Clock pin slew after the tree on placement estimates (ps, slow corner)
export CTS_SINK_SLEW          = 50

# Macro clock pins land this much before the core's mean arrival (ps), for
# the hold of the register-file inputs, and a macro later than that by more
# than MACRO_CLOCK_SLACK is hung again on an earlier tree net within
# MACRO_CLOCK_REACH (um)
export MACRO_CLOCK_LEAD       = 20
export MACRO_CLOCK_SLACK      = 15
export MACRO_CLOCK_REACH      = 50

# The ring node's clock mux: its test input (core_clk) stays off the tree and
# joins it afterwards, its functional input passes ring_clk
export RING_CLOCK_MUX          = u_ring_clock_mux.u_clock_select
export RING_CLOCK_MUX_TEST_PIN = B1
export RING_CLOCK_MUX_FUNC_PIN = A1
# The ring node may land this much before the core's mean arrival (ps), about
# half the step of one delay buffer
export RING_CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export RING_CLOCK_TOLERANCE    = 8

# Hold repair stops improving past about 5,000 buffers and then keeps adding
# buffers that change nothing, so it is bounded, and each endpoint it leaves
# gets a buffer of its own where setup can take it.
export HOLD_BUFFER_PERCENT    = 7
export HOLD_BUFFER            = BUFx2_ASAP7_75t_L
export HOLD_DELAY_CELLS       = HB4xp67_ASAP7_75t_L
export HOLD_LEFTOVER_MARGIN   = 5
export HOLD_SETUP_RESERVE     = 100

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT_SCRIPTS)/grt_repair.tcl
# Clock nets above the leaves route from this layer up
export MIN_CLK_ROUTING_LAYER  = M4
export GRT_ADJUST_M2          = 0.65
export GRT_ADJUST_M3          = 0.5
export HOLD_GRT_MARGIN        = 5
export POST_GLOBAL_ROUTE_TCL  = $(PROJECT_SCRIPTS)/grt_end.tcl

# Clock pin slew on global-route estimates (ps, slow corner), reported only
export GRT_SINK_SLEW          = 55

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# The router's own settings stay the platform's. Its iteration limit is the
# flow's default of 64.
export DETAILED_ROUTE_END_ITERATION = 64

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Margins of the timing ECO on the routed database, read with its extracted
# parasitics (ps). Setup is repaired at the slow corner and hold at the fast.
# In R15 the ECO left hold at +2.03 ps on its reading, and sign-off measured
# -1.8 ps at FF on an input port path after the ECO's route, a loss of
# 3.8 ps; the hold margin covers it with 2 ps to spare.
export ECO_SETUP_MARGIN       = 10
export ECO_HOLD_MARGIN        = 6
export SHIFT_SDC              = $(PROJECT_DIR)/flow/constraints/shift.sdc

# Shift-mode hold endpoints under ECO_HOLD_MARGIN are brought to
# ECO_SHIFT_HOLD_MARGIN with up to ECO_SHIFT_BUFFERS HOLD_BUFFERs each (about
# 11 ps at FF each). The ECO reads both corners in one session, where the
# port budgets' reference register is the one nearest the mean at both, and
# sign-off reads one corner per session. On R23's routed database the ECO
# read -20.7 ps at FF where sign-off read -25.3 ps, so the target is the
# ECO's 6 ps plus that 4.6 ps, rounded up.
export ECO_SHIFT_HOLD_MARGIN  = 12
export ECO_SHIFT_BUFFERS      = 6

# Shift-mode endpoints under ECO_SHIFT_LIST_MARGIN on the ECO's reading are
# listed for the buffers above. Listed at ECO_HOLD_MARGIN (6 ps) in R27,
# ring_out_beat[32] was not listed and sign-off read +2.4 ps at FF, so an
# endpoint left off the list can lose about 4.6 ps (R23) and still keep 5 ps.
export ECO_SHIFT_LIST_MARGIN  = 10

# Slew and capacitance repair keeps this share (%) below the Liberty limits.
export ECO_SLEW_MARGIN        = 10

# Load pins still over ECO_SLEW_LIMIT ps after repair_design (90% of the
# Libraries' 320 ps) have their net split: the loads more than ECO_SLEW_SPLIT
# um from the driver move behind an ECO_SLEW_BUFFER at their centroid.
export ECO_SLEW_LIMIT         = 288
export ECO_SLEW_SPLIT         = 20
export ECO_SLEW_BUFFER        = BUFx4f_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Final
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(PROJECT_SCRIPTS)/final.tcl
export GDS_ALLOW_EMPTY        = fake.*
