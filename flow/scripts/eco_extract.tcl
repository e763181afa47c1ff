# ==============================================================================
# eco_extract.tcl : parasitics of the routed database for the ECO stage
# ==============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes only the SPEF. ASAP7 has one set
# of extraction rules, which both corners read.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(PROJECT_SCRIPTS)/final.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_in.spef
puts "ECO: parasitics of 5_3_fillcell.odb in 5_4_eco_in.spef"
