# ==============================================================================
# reduce_shift.tcl : shift-mode hold endpoints of the reduced route
# ==============================================================================

# As eco_shift.tcl for the base: the reduced outline's ECO session times func
# alone, so this session reads the shift constraints on the routed
# database's extracted parasitics at both corners and lists each endpoint
# under ECO_SHIFT_HOLD_MARGIN with its worst slack, in
# reduced_3_route_shift_hold.txt. reduce_eco.tcl then delays each listed pin
# to ECO_SHIFT_HOLD_MARGIN (eco_passes.tcl). Release 1.0.1's reduced level
# had +2.7 ps of shift hold at FF, under the goal of 3 ps.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_SCRIPTS)/hold_leftovers.tcl
source $::env(PROJECT_SCRIPTS)/eco_passes.tcl
read_db $::env(RESULTS_DIR)/reduced_3_route.odb
source $::env(LAYER_PARASITICS_FILE)

# The parasitics are read before the constraints, whose port budgets take
# the mean clock arrival of the routed tree
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/reduced_3_route.spef
}
set ::clock_tree_built 1
source $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

eco_pass::list_shift_hold $::env(RESULTS_DIR)/reduced_3_route_shift_hold.txt $::env(ECO_SHIFT_HOLD_MARGIN) \
    "Reduced ECO shift"
