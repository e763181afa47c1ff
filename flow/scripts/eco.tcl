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
# Electrical and timing repair
# ------------------------------------------------------------------------------

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose

# repair_design finds slew violations on the extracted parasitics but plans
# its buffers on its own wire estimate, and it leaves a net whose routed wire
# is slower than that estimate. In R23 it left net18452, a BUFx6f 52 to 68 um
# from 22 of its 24 loads, at 324 ps against the Libraries' 320 ps at SS, and
# sign-off failed on it. Each load pin still over ECO_SLEW_LIMIT (ps) on the
# extracted parasitics takes, with the other loads of its net that lie more
# than ECO_SLEW_SPLIT um from the driver, a buffer at their centroid.
proc pins_over_slew {limit} {
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line - pin]} {
            dict set pins $pin 1
        }
    }
    return [dict keys $pins]
}
set over [pins_over_slew $::env(ECO_SLEW_LIMIT)]
puts "ECO: [llength $over] load pins over $::env(ECO_SLEW_LIMIT) ps of slew after repair_design"
set dbu [$block getDbUnitsPerMicron]
set split_nets {}
foreach name $over {
    set pin [sta_pin $name]
    if {$pin eq "" || [$pin is_top_level_port]} {
        puts "ECO: slew at $name left, not an instance pin"
        continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[dict exists $split_nets [$net getName]]} {
        continue
    }
    dict set split_nets [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        puts "ECO: slew at $name left, its net has no cell driver"
        continue
    }
    lassign [centre [$driver getInst]] dx dy
    set far {}
    set sx 0.0
    set sy 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [centre [$iterm getInst]] x y
        if {hypot($x - $dx, $y - $dy) / $dbu > $::env(ECO_SLEW_SPLIT)} {
            lappend far [sta_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
    }
    if {![llength $far]} {
        puts "ECO: slew at $name left, no load of [$net getName] beyond $::env(ECO_SLEW_SPLIT) um"
        continue
    }
    set x [expr {$sx / [llength $far] / $dbu}]
    set y [expr {$sy / [llength $far] / $dbu}]
    set index [dict size $split_nets]
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $far -location [list $x $y] \
        -buffer_name eco_slew_$index -net_name eco_slew_${index}_net
    puts [format "ECO: %s split, %d of its loads behind eco_slew_%d at (%.1f, %.1f) um" [$net getName] \
              [llength $far] $index $x $y]
}
set over [pins_over_slew $::env(ECO_SLEW_LIMIT)]
puts "ECO: [llength $over] load pins over $::env(ECO_SLEW_LIMIT) ps of slew after the splits, on the parasitics at hand"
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

# Shift-mode hold endpoints, listed by eco_shift.tcl. Each listed pin takes
# HOLD_BUFFERs ahead of it until its earliest data arrival at the fast corner
# has grown by its shortfall against ECO_SHIFT_HOLD_MARGIN, up to
# ECO_SHIFT_BUFFERS, where func setup allows. The added delay is the same in
# either mode, since it lies on the data path alone.
proc earliest_arrival {pin} {
    # get_property gives the time in the session's units (ps)
    return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}
set shift_list $::env(RESULTS_DIR)/5_4_shift_hold.txt
if {![file isfile $shift_list]} {
    error "ECO: $shift_list is missing; eco_shift.tcl lists the shift mode's hold endpoints"
}
set tight {}
foreach name [endpoints_under max $::env(HOLD_SETUP_RESERVE)] {
    dict set tight $name 1
}
set shift_buffers 0
set shift_left 0
set file [open $shift_list]
foreach line [split [read $file] "\n"] {
    if {[llength $line] != 2} {
        continue
    }
    lassign $line name slack
    set need [expr {$::env(ECO_SHIFT_HOLD_MARGIN) - $slack}]
    set pin [sta_pin $name]
    if {$pin eq "" || [$pin is_top_level_port]} {
        puts "ECO shift: $name left, not an instance pin"
        incr shift_left
        continue
    }
    if {[dict exists $tight $name]} {
        puts "ECO shift: $name left, setup too tight for a buffer"
        incr shift_left
        continue
    }
    set start [earliest_arrival $pin]
    set added 0
    while {[earliest_arrival $pin] - $start < $need && $added < $::env(ECO_SHIFT_BUFFERS)} {
        buffer_ahead $name eco_hold_shift
        incr added
    }
    set gained [expr {[earliest_arrival $pin] - $start}]
    incr shift_buffers $added
    if {$gained < $need} {
        puts [format "ECO shift: %s left %.2f ps short after %d buffers" $name [expr {$need - $gained}] $added]
        incr shift_left
    }
}
close $file
puts "ECO shift: $shift_buffers buffers ahead of the shift mode's hold endpoints, $shift_left endpoints left short"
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
