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
#
# Where a pin has no access point (DRT-1231), the pin is written to the
# stage's list of such pins and the session ends with an error: a second
# detailed_route in one session does not start from the database but routes
# the whole die again (eco_route.tcl gives the cause). mk/reduced.mk then runs
# this script in a new session, which first takes the wires of every listed
# pin's net away. The nets keep their guides, since the cells have not
# moved.
set unreached_file $::env(RESULTS_DIR)/$::env(REDUCED_ROUTE_OUT)_unreached.txt
set unreached {}
if {[file exists $unreached_file]} {
    set channel [open $unreached_file]
    set unreached [lsort -unique [split [string trim [read $channel]] \n]]
    close $channel
}
set cleared 0
foreach pin_name $unreached {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$slash < 0 || $inst eq "NULL"} {
        error "Reduced: $pin_name, listed in $unreached_file, is not an instance pin of the database"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "Reduced: $pin_name, listed in $unreached_file, is not an instance pin of the database"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "Reduced: [llength $unreached] pins listed without an access point, $cleared of their nets lose their wires"

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/$::env(REDUCED_ROUTE_OUT)_drc.rpt -verbose 1 \
                       -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)} message]
set log [utl::teeStringEnd]
if {$failed} {
    set names [lsort -unique [lmap {match name} \
                   [regexp -all -inline {Pin (\S+) does not have access point} $log] {set name}]]
    if {[llength $names]} {
        set channel [open $unreached_file a]
        foreach name $names {
            puts $channel $name
            puts "Reduced: routing stopped at pin $name without an access point; listed for the next session"
        }
        close $channel
    }
    error "Reduced: detailed routing failed: $message"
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
