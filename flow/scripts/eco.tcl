# ==============================================================================
# eco.tcl : timing ECO on the routed database
# ==============================================================================

# Slew, setup and hold repair on the extracted parasitics, with only new and
# resized cells moving in legalization. Every net whose pins changed or moved
# loses its wires, and the incremental global route gives them guides. The
# result is 5_4_eco_grt.odb; eco_route.tcl routes it in a session of its own
# and writes 5_route.odb, which the final stage reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
# The flow's list of cells that repair may not use. Without it the ECO of
# R15 buffered a long clock-gate enable net with HB1xp67, whose slew then
# failed sign-off (359 ps at SS against 320).
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_SCRIPTS)/hold_leftovers.tcl
source $::env(PROJECT_SCRIPTS)/eco_passes.tcl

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
# Electrical and timing repair
# ------------------------------------------------------------------------------

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose

# Nets that repair_design leaves over ECO_SLEW_LIMIT on the extracted
# parasitics are split (eco_passes.tcl)
eco_pass::split_slow_nets ECO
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
    if {![eco_pass::buffer_ahead $name eco_hold]} {
        puts "ECO: $name left, not an instance pin"
    }
}

# Shift-mode hold endpoints, listed by eco_shift.tcl, each delayed on its
# data path to ECO_SHIFT_HOLD_MARGIN (eco_passes.tcl)
eco_pass::delay_shift_hold $::env(RESULTS_DIR)/5_4_shift_hold.txt ECO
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
}

# The detailed route runs in a session of its own (eco_route.tcl), which
# starts with no cell on the list of cells whose nets lose their wires
close [open $::env(RESULTS_DIR)/5_4_eco_unreached.txt w]
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
