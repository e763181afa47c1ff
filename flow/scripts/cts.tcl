# ==============================================================================
# cts.tcl : macro clocks, ring clock mux and clock gates before the tree
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree builder gives the register files a tree of their own, clocked well
# ahead of the registers, and hold repair then runs out of buffers. Their clock
# pins leave the clock nets here and join the register tree in cts_repair.tcl.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lappend ::macro_clock_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins held off the tree"

# ------------------------------------------------------------------------------
# Ring node clock mux
# ------------------------------------------------------------------------------

# The mux's core_clk input carries a clock only in test mode. Left on the
# tree, it is balanced as a sink with a chain of delay buffers that clocks the
# ring node about 550 ps after the core registers in shift mode (runs/R08,
# runs/R10). It stays off the tree, and cts_repair.tcl hangs it on the built
# core tree where the ring node's shift clock lands on the core's mean arrival.
set mux [$block findInst $::env(RING_CLOCK_MUX)]
if {$mux eq "NULL"} {
    error "Clock tree: ring clock mux $::env(RING_CLOCK_MUX) is missing"
}
set ::ring_mux_input [$mux findITerm $::env(RING_CLOCK_MUX_TEST_PIN)]
set ::ring_mux_source [$::ring_mux_input getNet]
if {$::ring_mux_source eq "NULL"} {
    error "Clock tree: [$mux getName]/$::env(RING_CLOCK_MUX_TEST_PIN) is unconnected"
}
$::ring_mux_input disconnect
puts "Clock tree: [$mux getName]/$::env(RING_CLOCK_MUX_TEST_PIN) held off [$::ring_mux_source getName]"

# ------------------------------------------------------------------------------
# Clock gates beside their registers
# ------------------------------------------------------------------------------

# Timing-driven placement puts a wave slot's clock gates near their enable
# logic, up to 60 um from the registers they clock, and the builder then
# starts each gated subtree from there. Each gate moves to the centroid of its
# registers and is legalized after the tree.
# An ICGx1 drives the few top buffers of its subtree, spread over up to
# 30 um, at up to 118 ps of slew. Sized up after the tree, the gated
# registers came 40 ps earlier than the tree had balanced them, so the gates
# take their size here.
set gate_master [[ord::get_db] findMaster $::env(CTS_CLOCK_GATE)]
set moved 0
set distance 0.0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    $inst swapMaster $gate_master
    set sinks {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [$iterm getInst]
        }
    }
    if {![llength $sinks]} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        set box [$sink getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set box [$inst getBBox]
    set x [expr {int($sum_x / [llength $sinks] - [$box getDX] / 2.0)}]
    set y [expr {int($sum_y / [llength $sinks] - [$box getDY] / 2.0)}]
    set distance [expr {$distance + abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
set dbu [$block getDbUnitsPerMicron]
puts [format "Clock tree: %d clock gates moved to their registers, %.1f um on average" $moved \
          [expr {$moved ? $distance / $moved / $dbu : 0}]]
