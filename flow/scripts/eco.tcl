# ==============================================================================
# eco.tcl : timing ECO on the routed database
# ==============================================================================

# Reads the routed database with its extracted parasitics at both corners,
# and where setup at the slow corner or hold at the fast one misses its ECO
# margin, repairs it, legalizes only the new and resized cells, reroutes the
# nets they touch and fills again. Without a miss, the routed database is
# written unchanged. The result is 5_route.odb, which the final stage reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(PROJECT_SCRIPTS)/hold_leftovers.tcl

set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_in.spef
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

proc eco_status {label} {
    set setup [llength [endpoints_under max $::setup_margin]]
    set hold  [llength [endpoints_under min $::hold_margin]]
    puts [format "ECO %s: setup worst %.2f ps, %d endpoints under %s ps; hold worst %.2f ps, %d endpoints under %s ps" \
              $label [sta::time_sta_ui [sta::worst_slack_cmd max]] $setup $::setup_margin [sta::time_sta_ui [sta::worst_slack_cmd min]] $hold $::hold_margin]
    return [expr {$setup + $hold}]
}

set block [ord::get_db_block]
if {![eco_status before]} {
    puts "ECO: nothing to repair, routed database kept"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    exit
}

# Each instance's master and place before the repair, to find what changed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1 -verbose

# Endpoints that repair leaves get one buffer each, where setup allows
foreach name [endpoints_under min $hold_margin] {
    if {[lsearch -exact [endpoints_under max $::env(HOLD_SETUP_RESERVE)] $name] >= 0} {
        puts "ECO: $name left, setup too tight for a buffer"
        continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
        set pin [get_pins -quiet $name]
    }
    if {$pin eq ""} {
        puts "ECO: $name left, not an instance pin"
        continue
    }
    insert_buffer -buffer_cell $::env(HOLD_BUFFER) -load_pins $pin \
        -buffer_name eco_hold -net_name eco_hold_net
}

# Only new and resized cells move in legalization
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# The nets of every changed cell lose their wires and are routed again
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [llength $changed] cells new or resized, [dict size $nets] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -droute_end_iter 64
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
