# ==============================================================================
# reduce_eco.tcl : timing ECO on the routed reduced outline
# ==============================================================================

# The first repair of the outline change sees the nets that it routes again
# only as estimates. Some of them reached the SGPR banks' write data through
# the removed strip in the base and come back tens of ps faster at the fast
# corner, so hold is repaired again here on the routed database with every
# net extracted. Slew, setup at the slow corner and hold at the fast one are
# repaired, the changed cells alone are legalized and their nets routed
# globally. Detailed routing follows in reduce_route.tcl.
#
# As in the base's ECO (eco.tcl), nets that repair_design leaves over
# ECO_SLEW_LIMIT are split, and the shift mode's hold endpoints that
# reduce_shift.tcl lists are delayed on their data paths to
# ECO_SHIFT_HOLD_MARGIN (eco_passes.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/reduced_3_route.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(PROJECT_SCRIPTS)/hold_leftovers.tcl
source $::env(PROJECT_SCRIPTS)/eco_passes.tcl

set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set spef  $::env(RESULTS_DIR)/reduced_3_route.spef

proc routed_parasitics {} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $::spef
    }
}

proc timing_status {label} {
    puts [format "Reduced ECO %s: setup %.1f ps (TNS %.1f ps, %d endpoints under 0), hold %.1f ps (%d under 0)" \
        $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [llength [endpoints_under max 0]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [llength [endpoints_under min 0]]]
}

routed_parasitics
timing_status "routed"
set shift_list  $::env(RESULTS_DIR)/reduced_3_route_shift_hold.txt
set shift_start [eco_pass::shift_start $shift_list "Reduced ECO"]

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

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

# A cell's master without its Vt suffix, and its place. The kit's Vt variants
# of a cell have the same pins, so a Vt swap keeps the wires of its nets. In
# R18's first ECO, a Vt swap and a gate clone made the router take up two
# nets of 24 and 72 sinks, whose new routes cost 58 ps on the path that the
# ECO had just repaired.
proc cell_signature {inst} {
    return [list [regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {}] {*}[$inst getLocation]]
}

remove_fillers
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
# The incremental global route resets the parasitics' state, so they are
# read again once it has started.
global_route -start_incremental
routed_parasitics

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
eco_pass::split_slow_nets "Reduced ECO" reduced_slew
# No gate is cloned and no pin swapped, since either moves a sink onto a net
# that then loses its wires, however many sinks it has.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -skip_gate_cloning -skip_pin_swap \
    -verbose
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 1 -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
        error $message
    }
    puts "Hold repair: buffer bound of 1% reached"
}
# The shift pass runs while the extracted parasitics still stand, since
# fix_hold_leftovers ends on placement estimates
eco_pass::delay_shift_hold $shift_list $shift_start "Reduced ECO" reduced_hold_shift
fix_hold_leftovers $::env(ECO_HOLD_MARGIN) $::env(HOLD_SETUP_RESERVE) 1
routed_parasitics
timing_status "repaired"

source $::env(PROJECT_SCRIPTS)/repair_end.tcl

# ------------------------------------------------------------------------------
# Legalization and global route
# ------------------------------------------------------------------------------

# Only new and resized cells move, each new one with a site clear on either
# side, as in the base's ECO (DRT-1231).
set locked {}
set new_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend new_cells $name
    } elseif {[dict get $cells_before $name] eq [cell_signature $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[llength $new_cells]} {
    set_placement_padding -instances $new_cells -left 1 -right 1
}
detailed_placement
if {[llength $new_cells]} {
    set_placement_padding -instances $new_cells -left 0 -right 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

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
dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "Reduced ECO: $changed cells new, resized or moved ([llength $new_cells] new), [dict size $reroute] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/reduced_eco_congestion.rpt

orfs_write_db $::env(RESULTS_DIR)/reduced_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/reduced_4_eco.sdc
