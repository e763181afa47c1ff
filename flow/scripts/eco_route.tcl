# ==============================================================================
# eco_route.tcl : detailed route of the timing ECO, in a session of its own
# ==============================================================================

# Reads 5_4_eco_grt.odb, in which the nets that the ECO changed have guides
# and no wires, and routes them around the kept wires. The filler is put back,
# the chain list is traced again from the ports, and the result is
# 5_route.odb, which the final stage reads.
#
# The router stops with DRT-1231 (a pin without an access point) when a
# routing window takes a pin into a net through a kept wire end on the pin,
# while every access point of the pin lies outside the window. The full
# route splits wires at its window edges, which lie on gcell lines, and can
# leave such an end a few nanometres across a line from the access point.
# pin_reach.tcl lists those pins before this session. A pin that the router
# still stops on is written to 5_4_eco_unreached.txt and the session ends
# with an error, because a second detailed_route in one session routes the
# whole die again. make runs this script again in a new session, which
# takes the wires of every listed pin's net away before routing. The nets
# keep their guides, since the cells have not moved. Only the pin's own net
# is cleared, so that no clock net is routed again unless its pin is the
# one listed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_1_grt.sdc
source $::env(PROJECT_SCRIPTS)/scan.tcl

set block [ord::get_db_block]
set unreached_file $::env(RESULTS_DIR)/5_4_eco_unreached.txt

set channel [open $unreached_file]
set unreached [lsort -unique [split [string trim [read $channel]] \n]]
close $channel
set cleared 0
foreach pin_name $unreached {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$slash < 0 || $inst eq "NULL"} {
        error "ECO route: $pin_name, listed in $unreached_file, is not an instance pin of the database"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "ECO route: $pin_name, listed in $unreached_file, is not an instance pin of the database"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "ECO route: [llength $unreached] pins listed without an access point, $cleared of their nets lose their wires"

# Nets of two pins or more without wires
proc open_nets {} {
    set open 0
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr open
        }
    }
    return $open
}

set to_route [open_nets]
if {$to_route == 0} {
    puts "ECO route: every net has its wires, the routing is kept"
} else {
    puts "ECO route: $to_route nets to route"
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
                           -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        # The pin is read from the router's log, since the error itself
        # carries only its number
        set names [lsort -unique [lmap {match name} \
                       [regexp -all -inline {Pin (\S+) does not have access point} $log] {set name}]]
        if {[llength $names]} {
            set channel [open $unreached_file a]
            foreach name $names {
                puts $channel $name
                puts "ECO route: stopped at pin $name without an access point; listed for the next session"
            }
            close $channel
        }
        error "ECO route: detailed routing failed: $message"
    }
    set left [open_nets]
    if {$left} {
        error "ECO route: $left nets have no wires after detailed routing"
    }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

proc chain_next {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port $bterm $net]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ($pin eq "D" && [string match DLL* [[$inst getMaster] getName]])} {
                return [list element $iterm $net]
            }
            if {[string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]]} {
                lappend queue [[scan::signal_output $inst] getNet]
            }
        }
    }
    return {}
}

# A chain from its scan_in port: each element with the net that feeds its
# scan pin, and the net that reaches the scan_out port
proc trace_chain {k} {
    set net [[$::block findBTerm "scan_in\[$k\]"] getNet]
    set elements {}
    for {set guard 0} {$guard < 100000} {incr guard} {
        set next [chain_next $net]
        if {![llength $next]} {
            error "ECO: chain $k breaks after [llength $elements] elements at [$net getName]"
        }
        lassign $next kind object feed
        if {$kind eq "port"} {
            return [list $elements $feed]
        }
        set inst [$object getInst]
        lappend elements [list $inst $object $feed]
        set out [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
        set net [[$inst findITerm $out] getNet]
    }
    error "ECO: chain $k does not end"
}

# The chain list, traced again from the ports
set channel [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $channel "chain\tposition\tinstance\tcell"
for {set k 0} {$k < $scan::chains} {incr k} {
    set position 0
    foreach element [lindex [trace_chain $k] 0] {
        set inst [lindex $element 0]
        puts $channel "$k\t$position\t[$inst getName]\t[[$inst getMaster] getName]"
        incr position
    }
}
close $channel

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
