# ==============================================================================
# reduce_route.tcl : detailed route of the reduced outline's open nets
# ==============================================================================

# Reads REDUCED_ROUTE_IN and writes REDUCED_ROUTE_OUT, both stage names in
# the results folder.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REDUCED_ROUTE_IN).odb
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Nets that kept their wires are held in the router's first passes, which
# route only the nets without wires. Later passes mend every marker.
# Where a pin has no access point (DRT-1231), the nets of its cell lose their
# wires and the router runs again, as in the base's ECO.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/reduced_route_drc.rpt -verbose 1 \
                           -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$attempt >= 3 || ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $log - inst_name]} {
        error "Reduced: detailed routing failed: $message"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "Reduced: detailed routing failed on $inst_name, which is not in the database: $message"
    }
    puts "Reduced: routing attempt $attempt stopped at $inst_name without an access point; its nets lose their wires"
    global_route -start_incremental
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
}

# ------------------------------------------------------------------------------
# Fill and supply
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set open 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr open
    }
}
if {$open} {
    error "Reduced: $open nets have no wires after detailed routing"
}

orfs_write_db $::env(RESULTS_DIR)/$::env(REDUCED_ROUTE_OUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(REDUCED_ROUTE_OUT).sdc
