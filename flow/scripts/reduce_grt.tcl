# ==============================================================================
# reduce_grt.tcl : timing repair and global route of the reduced outline
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/reduced_1_outline.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(PROJECT_SCRIPTS)/hold_leftovers.tcl

set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Every net is timed on estimates from placement. Read after the estimates,
# the outline stage's SPEF left every net that it lacks, the nets of moved
# cells among them, with no wire at all (runs/R17), so the kept wires are not
# read from it here.
proc placement_parasitics {} {
    estimate_parasitics -placement
}

proc timing_status {label} {
    puts [format "Reduced %s: setup %.1f ps (TNS %.1f ps, %d endpoints under 0), hold %.1f ps (%d under 0)" \
        $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [llength [endpoints_under max 0]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [llength [endpoints_under min 0]]]
}

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

# Each net's pins and each cell's master and place, to find what repair
# changes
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

proc cell_signature {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set nets_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_signature $net]
    }
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_signature $inst]
}

# Only cells that repair adds or resizes move in legalization
proc legalize_changed {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::cells_before $name]
            && [dict get $::cells_before $name] eq [cell_signature $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

placement_parasitics
timing_status "placed"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, with the
# base flow's margins before routing: slew and capacitance 20% below the
# limits and setup 20 ps, derived in the specification from the difference
# between estimates and extracted slack.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -verbose
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_GRT_MARGIN) \
                -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
        error $message
    }
    puts "Hold repair: buffer bound of $::env(HOLD_BUFFER_PERCENT)% reached"
}

# One buffer ahead of each hold endpoint that repair leaves, where setup can
# take it.
fix_hold_leftovers $::env(HOLD_LEFTOVER_MARGIN) $::env(HOLD_SETUP_RESERVE) 3
placement_parasitics
timing_status "repaired"

legalize_changed
source $::env(PROJECT_SCRIPTS)/repair_end.tcl
legalize_changed
check_placement

# ------------------------------------------------------------------------------
# Wires to route again
# ------------------------------------------------------------------------------

# Every net of a new, resized or moved cell, and every net whose pins
# changed, loses its wires.
set reroute {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_signature $inst]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set reroute [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net])} {
        dict set reroute $name $net
    }
}
set wired 0
dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wired
    }
}
puts "Reduced: $changed cells new, resized or moved in repair, $wired more nets lose their wires"

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# The global router routes the nets without wires around the kept ones, whose
# wires it counts as blockages. Layers are derated by the platform's
# adjustment, then M2 and M3 by the figures that mk/reduced.mk gives for
# this route (less than the base's, since the kept wires already block).
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
global_route -congestion_report_file $::env(REPORTS_DIR)/reduced_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

orfs_write_db $::env(RESULTS_DIR)/reduced_2_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/reduced_2_grt.sdc

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# The global router's estimate covers only the nets that it routed, and a
# kept net would read as no wire at all, so the report stays on placement
# estimates. The outline change is judged on its detailed route.
placement_parasitics
timing_status "globally routed, on placement estimates"

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 1
report_checks -path_delay max -to [get_ports simd*] -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
