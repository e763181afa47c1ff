# ==============================================================================
# eco_shift.tcl : hold endpoints of shift mode on the routed database
# ==============================================================================

# The ECO session times func alone (eco_passes.tcl gives the reason and
# R23's misses). This session reads the shift constraints on the extracted
# parasitics of both corners and lists each endpoint under ECO_HOLD_MARGIN
# with its worst slack, in 5_4_shift_hold.txt. eco.tcl then delays each
# listed pin by its shortfall against ECO_SHIFT_HOLD_MARGIN, measured on its
# own data arrival.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_SCRIPTS)/hold_leftovers.tcl
source $::env(PROJECT_SCRIPTS)/eco_passes.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The parasitics are read before the constraints, whose port budgets take
# the mean clock arrival of the routed tree
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_in.spef
}
set ::clock_tree_built 1
source $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

eco_pass::list_shift_hold $::env(RESULTS_DIR)/5_4_shift_hold.txt $::env(ECO_HOLD_MARGIN) "ECO shift"
