# ==============================================================================
# reduce_extract.tcl : parasitics of the wired nets for timing repair
# ==============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes only the SPEF. REDUCED_STAGE names
# the database, and nets without wires have no entry in its SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(REDUCED_STAGE).odb
source $::env(PROJECT_SCRIPTS)/final.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(REDUCED_STAGE).spef
puts "Reduced: parasitics of $::env(REDUCED_STAGE).odb in $::env(REDUCED_STAGE).spef"
