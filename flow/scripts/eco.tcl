# ==============================================================================
# eco.tcl : timing ECO on the routed database
# ==============================================================================

# Slew, setup and hold repair on the extracted parasitics, with only new and
# resized cells moving in legalization. Every net whose pins changed or moved
# loses its wires and is routed again, and the filler is put back. The result
# is 5_route.odb, which the final stage reads, and the chain list traced again
# from the ports.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(PROJECT_SCRIPTS)/hold_leftovers.tcl
source $::env(PROJECT_SCRIPTS)/scan.tcl

set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_in.spef
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set db    [ord::get_db]
set block [ord::get_db_block]

proc eco_status {label} {
    set setup [llength [endpoints_under max $::setup_margin]]
    set hold  [llength [endpoints_under min $::hold_margin]]
    puts [format "ECO %s: setup worst %.2f ps, %d endpoints under %s ps; hold worst %.2f ps, %d endpoints under %s ps" \
              $label [sta::time_sta_ui [sta::worst_slack_cmd max]] $setup $::setup_margin \
              [sta::time_sta_ui [sta::worst_slack_cmd min]] $hold $::hold_margin]
}

# An instance pin as the timer names it
proc sta_pin {name} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
        set pin [get_pins -quiet $name]
    }
    return $pin
}

proc centre {inst} {
    return [scan::centre $inst]
}

# A delay buffer ahead of an instance pin, placed at the pin's instance
proc buffer_ahead {name buffer_name} {
    set pin [sta_pin $name]
    if {$pin eq ""} {
        return 0
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [centre $inst] x y
    set dbu [$::block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $::env(HOLD_BUFFER) -load_pins $pin -location [list [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}]] -buffer_name $buffer_name -net_name ${buffer_name}_net
    return 1
}

eco_status routed

# Each net's pins, and each instance's master and place, before the ECO, to
# find what changed
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set nets_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_signature $net]
    }
}
set insts_before {}
foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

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

# ------------------------------------------------------------------------------
# Electrical and timing repair
# ------------------------------------------------------------------------------

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1 -verbose

# Endpoints that repair leaves get one buffer each, where setup allows
set tight {}
foreach name [endpoints_under max $::env(HOLD_SETUP_RESERVE)] {
    dict set tight $name 1
}
foreach name [endpoints_under min $hold_margin] {
    if {[dict exists $tight $name]} {
        puts "ECO: $name left, setup too tight for a buffer"
        continue
    }
    if {![buffer_ahead $name eco_hold]} {
        puts "ECO: $name left, not an instance pin"
    }
}
eco_status repaired

# ------------------------------------------------------------------------------
# Legalization and routing
# ------------------------------------------------------------------------------

# Only new, resized and moved cells move in legalization. Cells locked here
# are set back to PLACED afterwards, and those that were fixed before (the
# macros) keep their status.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts_before $name]
        && [dict get $insts_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        if {![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
# Where repair changed nothing, the routed wires stay as they are
if {![llength $changed]} {
    puts "ECO: repair changed no cell, the routing is kept"
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
} else {
    # New cells keep a site clear on each side, since a new cell that abuts an
    # old one can leave the old one's pin without an access point for the router
    # (DRT-1231 on a scan enable pin in the first runs of this stage)
    set new_cells {}
    foreach inst $changed {
        if {![dict exists $insts_before [$inst getName]]} {
            lappend new_cells [$inst getName]
        }
    }
    set_placement_padding -instances $new_cells -left 1 -right 1
    detailed_placement
    set_placement_padding -instances $new_cells -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Every net of a changed cell, and every net whose pins changed, loses its
    # wires and is routed again
    set reroute {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set reroute [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]} {
            dict set reroute $name $net
        }
    }
    dict for {name net} $reroute {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO: [llength $changed] cells new, resized or moved ([llength $new_cells] new), [dict size $reroute] nets to route again"
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb

    global_route -end_incremental

    # Where a pin still has no access point (DRT-1231), the nets of its cell
    # lose their wires and the router runs again. The pin is read from the
    # router's log, since the error itself carries only its number.
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
                               -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        set names [lsort -unique [lmap {match name} [regexp -all -inline {Pin (\S+)/[^/\s]+ does not have access point} $log] {set name}]]
        if {$attempt >= 3 || ![llength $names]} {
            error "ECO: detailed routing failed: $message"
        }
        global_route -start_incremental
        foreach inst_name $names {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "ECO: detailed routing failed on $inst_name, which is not in the database: $message"
            }
            puts "ECO: routing attempt $attempt stopped at $inst_name without an access point; its nets lose their wires"
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
        global_route -end_incremental
    }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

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
