# ==============================================================================
# eco_shift.tcl : the ring node's clock in shift mode, for the ECO stage
# ==============================================================================

# In shift mode test_mode selects core_clk for the ring node through the clock
# mux, so the ring node's registers and the core's registers are timed on one
# clock. The tree builder balanced the mux's core_clk input with a chain of
# delay buffers, and in R08 that chain put the ring node's registers about
# 550 ps after the core registers that they exchange data with: 125 paths from
# the core into the ring node then missed hold in shift mode by up to 481 ps
# at the slow corner. In functional mode the mux passes ring_clk, so the chain
# carries no functional clock.
#
# This session reads the routed database with its extracted parasitics in
# shift mode, measures the worst hold slack of the paths from core registers
# into the ring node and of those from the ring node into the core at both
# corners, and chooses how many buffers at the mux end of the chain to take
# out so that the smaller of the two slacks is largest. Taking a buffer out
# moves every ring node register earlier by that buffer's delay, which adds to
# the first slack and takes from the second. The choice is written as a Tcl
# list for eco.tcl, which makes the change in the same session as the other
# edits.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::clock_tree_built 1
source $::env(SHIFT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_in.spef
}
source $::env(PROJECT_SCRIPTS)/scan.tcl

set block [ord::get_db_block]
set mux [$block findInst $::env(ECO_RING_CLOCK_MUX)]
if {$mux eq "NULL"} {
    error "ECO shift: clock mux $::env(ECO_RING_CLOCK_MUX) is missing"
}

# The mux input that core_clk reaches through buffers
set pin ""
foreach iterm [scan::signal_inputs $mux] {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set pin $iterm
    }
}
if {$pin eq ""} {
    error "ECO shift: no buffered input on [$mux getName]"
}

# Places the mux input may move to: the nets up the buffer chain, as long as
# each has at most two loads besides the chain, so that the mux stays off the
# tree's own leaf nets. Each entry: the net and the buffer that drives it.
set taps {}
set net [$pin getNet]
while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getBTerms]]} {
        break
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        break
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {[llength $taps] && $loads > 2} {
        break
    }
    lappend taps [list $net $buffer]
    set net [[lindex [scan::signal_inputs $buffer] 0] getNet]
}
puts "ECO shift: [llength $taps] places for [$mux getName]/[[$pin getMTerm] getName] up its buffer chain"

# Registers of the ring node are those whose clock root is the mux's output
set ring_root [[scan::signal_output $mux] getNet]
set ring_names {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && ![$inst isBlock] && [scan::clock_root $inst] eq $ring_root} {
        dict set ring_names [string map {\\ {}} [$inst getName]] 1
    }
}
set ring {}
set core {}
foreach cell [all_registers] {
    if {[dict exists $ring_names [get_full_name $cell]]} {
        lappend ring $cell
    } else {
        lappend core $cell
    }
}
if {[llength $ring] != [dict size $ring_names]} {
    error "ECO shift: [dict size $ring_names] ring node registers in the database, [llength $ring] found by the timer"
}
puts "ECO shift: [llength $ring] ring node registers and latches"

# Hold endpoints between the ring node and the core or the ports, with their
# slack. In shift mode the ports are timed from the core's mean arrival, so a
# port into the ring node gains hold as the mux moves up, like a core
# register, and a port out of it loses hold.
proc hold_endpoints {from to corner} {
    sta::redirect_string_begin
    report_checks -path_delay min -from $from -to $to -scene $corner -format end -slack_max 1000 \
        -group_path_count 100000 -endpoint_path_count 1
    set report [sta::redirect_string_end]
    set result {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line - name slack]} {
            dict set result $name $slack
        }
    }
    if {![dict size $result]} {
        error "ECO shift: no hold path read at $corner"
    }
    return $result
}

# Arrival at the output of each buffer of the chain, from the capture clock of
# the worst hold path into the ring node, which runs through the chain
proc chain_arrivals {from to corner taps} {
    sta::redirect_string_begin
    report_checks -path_delay min -from $from -to $to -scene $corner -format full_clock_expanded \
        -group_path_count 1
    set report [sta::redirect_string_end]
    set times {}
    foreach line [split $report "\n"] {
        if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+) [v^] (\S+)/Y } $line - time name]} {
            dict set times $name $time
        }
    }
    set arrivals {}
    foreach tap $taps {
        set name [[lindex $tap 1] getName]
        if {![dict exists $times $name]} {
            error "ECO shift: $name is not on the capture clock path at $corner"
        }
        lappend arrivals [dict get $times $name]
    }
    return $arrivals
}

set margin $::env(ECO_SHIFT_HOLD_MARGIN)
set into {}
set out_of {}
set arrivals {}
foreach corner {slow fast} {
    dict set into $corner [hold_endpoints [concat $core [all_inputs]] $ring $corner]
    dict set out_of $corner [hold_endpoints $ring [concat $core [all_outputs]] $corner]
    dict set arrivals $corner [chain_arrivals $core $ring $corner $taps]
    puts [format "ECO shift %s: %d endpoints into the ring node, worst %s ps; %d out of it, worst %s ps" $corner \
              [dict size [dict get $into $corner]] [lindex [lsort -real [dict values [dict get $into $corner]]] 0] \
              [dict size [dict get $out_of $corner]] [lindex [lsort -real [dict values [dict get $out_of $corner]]] 0]]
}

# Predicted slack of every endpoint with the mux on tap j, at each corner
proc predicted {j} {
    global into out_of arrivals
    set result {}
    foreach corner {slow fast} {
        set times [dict get $arrivals $corner]
        set shift [expr {[lindex $times 0] - [lindex $times $j]}]
        dict for {name slack} [dict get $into $corner] {
            dict lappend result $name [expr {$slack + $shift}]
        }
        dict for {name slack} [dict get $out_of $corner] {
            dict lappend result $name [expr {$slack - $shift}]
        }
    }
    return $result
}

set best -1
set best_worst -Inf
for {set j 0} {$j < [llength $taps]} {incr j} {
    set worst Inf
    set under 0
    dict for {name slacks} [predicted $j] {
        set low [tcl::mathfunc::min {*}$slacks]
        set worst [expr {min($worst, $low)}]
        if {$low < $margin} {
            incr under
        }
    }
    puts [format "ECO shift: mux on %-28s predicted worst hold %7.1f ps, %d endpoints under %s ps" \
              [[lindex $taps $j 0] getName] $worst $under $margin]
    if {$worst > $best_worst} {
        set best_worst $worst
        set best $j
    }
}

# Endpoints still under the margin get delay buffers ahead of the pin, enough
# at each corner by the buffer delays of the configuration
set buffers {}
set delay_slow $::env(ECO_SHIFT_BUFFER_DELAY_SLOW)
set delay_fast $::env(ECO_SHIFT_BUFFER_DELAY_FAST)
dict for {name slacks} [predicted $best] {
    lassign $slacks slow fast
    set count [expr {max(0, int(ceil(($margin - $slow) / $delay_slow)), int(ceil(($margin - $fast) / $delay_fast)))}]
    if {$count} {
        lappend buffers [list $name $count]
        puts [format "ECO shift: %s predicted %.1f / %.1f ps, %d buffers" $name $slow $fast $count]
    }
}

set tap [lindex $taps $best]
puts [format "ECO shift: mux to %s, predicted worst hold %.1f ps, %d endpoints to buffer" \
          [[lindex $tap 0] getName] $best_worst [llength $buffers]]
set channel [open $::env(RESULTS_DIR)/5_4_eco_shift.tcl w]
puts $channel "# Written by eco_shift.tcl for eco.tcl: the ring node's clock mux input, the net it"
puts $channel "# moves to, and the hold endpoints between the ring node and the core that get"
puts $channel "# delay buffers, with their number"
puts $channel [list set eco_shift_pin [list [$mux getName] [[$pin getMTerm] getName]]]
puts $channel [list set eco_shift_net [[lindex $tap 0] getName]]
puts $channel [list set eco_shift_buffers $buffers]
close $channel
