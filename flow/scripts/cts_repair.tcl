# ==============================================================================
# cts_repair.tcl : macros onto the register tree, then timing repair
# ==============================================================================

source $::env(PROJECT_SCRIPTS)/scan.tcl

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# A leaf buffer of the register tree drives up to a few hundred um of wire, and
# three macros hung on one leaf saw 390 ps of slew and arrived 200 ps after
# their data sources. Each macro gets a buffer of its own at its clock pins,
# fed from the net one level above the leaf nearest to them, so that it is
# clocked close to its registers.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tree_root {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![scan::is_repeater [$driver getInst]]} {
            break
        }
        set net [[lindex [scan::signal_inputs [$driver getInst]] 0] getNet]
    }
    return $net
}

set block [ord::get_db_block]

# Leaf buffers by root, each with the net that feeds it
set leaf_buffers {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set driver [[$clock getNet] getFirstOutput]
    if {$driver eq "NULL" || ![scan::is_repeater [$driver getInst]]} {
        continue
    }
    set buffer [$driver getInst]
    set feed [[lindex [scan::signal_inputs $buffer] 0] getNet]
    set root [tree_root [$clock getNet]]
    dict set leaf_buffers [$root getName] [$buffer getName] [list {*}[scan::centre $buffer] $feed]
}

# Macro clock pins by instance
set macro_pins {}
foreach entry $::macro_clock_pins {
    lassign $entry iterm root
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
    dict set macro_roots [[$iterm getInst] getName] [$root getName]
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach name [dict keys $macro_pins] {
    set iterms [dict get $macro_pins $name]
    set root [dict get $macro_roots $name]
    if {![dict exists $leaf_buffers $root]} {
        error "cts_repair: no leaf buffer on the tree of $root for $name"
    }

    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [pin_centre $iterm] px py
        set x [expr {$x + $px / [llength $iterms]}]
        set y [expr {$y + $py / [llength $iterms]}]
    }

    set feed ""
    set best Inf
    dict for {buffer entry} [dict get $leaf_buffers $root] {
        lassign $entry bx by net
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best} {
            set best $distance
            set feed $net
        }
    }

    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "Clock tree: %s on clknet_macro_%d from %s, %.1f um from its leaf buffer" \
              $name $index [$feed getName] [expr {$best / 1000.0}]]
    incr index
}

# The macro buffers land on the pins' edge inside the halo. Legalize them
# before any estimate.
detailed_placement

# ------------------------------------------------------------------------------
# Constraints and repair
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again now that the tree exists.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The database before repair is kept for reading the hold paths.
write_db $::env(RESULTS_DIR)/4_1_cts_unrepaired.odb

# Setup first, then hold with a bound on its buffers. Past about 5,000
# buffers hold repair stops improving here and keeps adding buffers that
# change nothing (runs/R07). What it leaves gets a buffer at each endpoint.
repair_timing_helper -setup
source $::env(PROJECT_SCRIPTS)/hold_leftovers.tcl
bounded_hold_repair placement
fix_hold_leftovers $::env(HOLD_LEFTOVER_MARGIN) $::env(HOLD_SETUP_RESERVE) 6
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -slack_max 0 -format end
detailed_placement
check_placement -verbose

source $::env(PROJECT_SCRIPTS)/repair_end.tcl
