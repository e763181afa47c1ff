# ==============================================================================
# eco.tcl : ECO on the routed database
# ==============================================================================

# Reads the routed database with its extracted parasitics at both corners and
# makes, in order:
#   1. the shift-mode balance of the ring node's clock that eco_shift.tcl
#      chose: the clock mux's core_clk input moves up its delay-buffer chain,
#      the buffers left without a load go, and the hold endpoints between the
#      ring node and the core that the move leaves short get delay buffers;
#   2. the scan chains that end on a ring node register are turned round, so
#      that each chain starts with its ring node run and ends on a core
#      register: scan_out is then timed on core_clk in every mode;
#   3. a buffer at every output port that a register or gate drives directly;
#   4. a copy of the clock buffer for the far sinks of each clock net whose
#      slew at a sink exceeds ECO_CLOCK_SLEW at the slow corner;
#   5. slew and capacitance repair, setup repair at the slow corner and hold
#      repair at the fast one, and one buffer ahead of each hold endpoint that
#      repair leaves.
# Only new and resized cells move in legalization. Every net whose pins
# changed or moved loses its wires and is routed again, and the filler is put
# back. The result is 5_route.odb, which the final stage reads, and the chain
# list scan_chains.tsv, traced again from the ports.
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
source $::env(RESULTS_DIR)/5_4_eco_shift.tcl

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

proc place_at {inst x y} {
    set site [$::block getRows]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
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
# 1. Shift-mode balance of the ring node's clock
# ------------------------------------------------------------------------------

lassign $eco_shift_pin mux_name mux_pin
set mux_iterm [[$block findInst $mux_name] findITerm $mux_pin]
set old_net [$mux_iterm getNet]
set new_net [$block findNet $eco_shift_net]
if {$new_net eq "NULL"} {
    error "ECO: net $eco_shift_net is missing"
}
set removed 0
if {[$old_net getName] ne $eco_shift_net} {
    $mux_iterm disconnect
    $mux_iterm connect $new_net
    # Buffers left without a load go, up the chain
    while {[llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
        set driver [[$old_net getFirstOutput] getInst]
        set input [[lindex [scan::signal_inputs $driver] 0] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        incr removed
        set old_net $input
    }
}
puts "ECO: [$mux_iterm getInst] input $mux_pin now on $eco_shift_net, $removed delay buffers removed"

set shift_buffers 0
foreach entry $eco_shift_buffers {
    lassign $entry name count
    if {[sta_pin $name] eq ""} {
        if {[get_ports -quiet $name] ne ""} {
            puts "ECO: shift hold endpoint $name is a port, left"
            continue
        }
        error "ECO: shift hold endpoint $name is missing"
    }
    for {set i 0} {$i < $count} {incr i} {
        buffer_ahead $name eco_shift_hold
        incr shift_buffers
    }
}
puts "ECO: $shift_buffers delay buffers on [llength $eco_shift_buffers] shift-mode hold endpoints"

# ------------------------------------------------------------------------------
# 2. Scan chains that end on a ring node register
# ------------------------------------------------------------------------------

# The loads that continue a chain from a net: a scan input, a lockup latch's
# D, a scan_out port, through buffers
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

set ring_root [[scan::signal_output [$block findInst $mux_name]] getNet]
proc in_ring {inst} {
    if {[string match DLL* [[$inst getMaster] getName]]} {
        return 0
    }
    return [expr {[scan::clock_root $inst] eq $::ring_root}]
}

set turned 0
for {set k 0} {$k < $scan::chains} {incr k} {
    lassign [trace_chain $k] elements out_net
    set last [lindex $elements end 0]
    if {![in_ring $last]} {
        continue
    }
    # The chain: core run, lockup latch, ring run. Find the latch ahead of the
    # ring run.
    set first_ring [llength $elements]
    while {$first_ring > 0 && [in_ring [lindex $elements [expr {$first_ring - 1}] 0]]} {
        incr first_ring -1
    }
    set latch [lindex $elements [expr {$first_ring - 1}] 0]
    if {![string match DLL* [[$latch getMaster] getName]]} {
        error "ECO: chain $k has no lockup latch ahead of its ring node run"
    }
    for {set i 0} {$i < $first_ring - 1} {incr i} {
        if {[in_ring [lindex $elements $i 0]]} {
            error "ECO: chain $k has ring node registers in more than one run"
        }
    }
    lassign [lindex $elements 0] core_first core_first_pin core_first_feed
    lassign [lindex $elements [expr {$first_ring - 1}]] - latch_pin latch_feed
    lassign [lindex $elements $first_ring] ring_first ring_first_pin ring_first_feed
    set ring_last $last
    set ring_out [[$ring_last findITerm QN] getNet]
    set port [$block findBTerm "scan_out\[$k\]"]
    set port_net [$port getNet]

    # scan_in feeds the ring run, the ring run feeds the latch, the latch the
    # core run, and the core run's old link to the latch now reaches scan_out
    $core_first_pin disconnect
    $ring_first_pin disconnect
    $latch_pin disconnect
    $ring_first_pin connect $core_first_feed
    $core_first_pin connect $ring_first_feed
    $port disconnect
    if {[llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
        odb::dbNet_destroy $port_net
    }
    $port connect $latch_feed
    $latch_pin connect $ring_out

    # The latch passes the bit in the low phase of the ring run's clock
    set clock_pin [$latch findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$ring_last findITerm CLK] getNet]
    place_at $latch {*}[centre $ring_last]
    incr turned
    puts "ECO: chain $k turned round: [expr {[llength $elements] - $first_ring}] ring node registers first, then [$latch getName], then $first_ring core elements"
}
puts "ECO: $turned scan chains turned round"

# ------------------------------------------------------------------------------
# 3. Output port buffers
# ------------------------------------------------------------------------------

set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set master [[$driver getInst] getMaster]
    if {[string match TIE* [$master getName]]
        || ([string match BUF* [$master getName]] && [llength [$net getITerms]] == 1)} {
        continue
    }
    set name [$bterm getName]
    set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_PORT_BUFFER)] "eco_port_buffer_$port_buffers"]
    set out [odb::dbNet_create $block "eco_port_net_$port_buffers"]
    $bterm disconnect
    $bterm connect $out
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    set box [$bterm getBBox]
    place_at $buffer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    incr port_buffers
    puts "ECO: $name was driven by [[$driver getInst] getName] ([$master getName]), now by [$buffer getName]"
}
puts "ECO: $port_buffers output port buffers"

# ------------------------------------------------------------------------------
# 4. Clock nets with a slow sink
# ------------------------------------------------------------------------------

set clock_limit $::env(ECO_CLOCK_SLEW)
set slow_nets {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set pin [sta::find_pin [$inst getName]/CLK]
    if {$pin eq "NULL" || $pin eq ""} {
        continue
    }
    if {[get_property $pin slew_max] > $clock_limit} {
        dict set slow_nets [[$iterm getNet] getName] 1
    }
}
set clones 0
foreach name [dict keys $slow_nets] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        puts "ECO: clock net $name has no buffer to copy"
        continue
    }
    set source [$driver getInst]
    # Two groups of sinks by place: one about the driver, one about the sink
    # farthest from it
    lassign [centre $source] dx dy
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks $iterm
        }
    }
    set far_x $dx
    set far_y $dy
    set far_d -1
    foreach iterm $sinks {
        lassign [centre [$iterm getInst]] x y
        set d [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$d > $far_d} {
            set far_d $d
            set far_x $x
            set far_y $y
        }
    }
    set near_x $dx
    set near_y $dy
    for {set round 0} {$round < 4} {incr round} {
        set far {}
        set near {}
        foreach iterm $sinks {
            lassign [centre [$iterm getInst]] x y
            if {abs($x - $far_x) + abs($y - $far_y) < abs($x - $near_x) + abs($y - $near_y)} {
                lappend far $iterm
            } else {
                lappend near $iterm
            }
        }
        if {![llength $far]} {
            break
        }
        set sx 0
        set sy 0
        foreach iterm $far {
            lassign [centre [$iterm getInst]] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set far_x [expr {$sx / [llength $far]}]
        set far_y [expr {$sy / [llength $far]}]
    }
    # Where every sink is far, the copy takes them all and the buffer keeps
    # its other loads (a dummy load, a buffer)
    set others [expr {[llength [$net getITerms]] - 1 - [llength $sinks]}]
    if {![llength $far] || ([llength $far] == [llength $sinks] && !$others)} {
        puts "ECO: clock net $name: its sinks form one group and the buffer drives nothing else, left"
        continue
    }
    set clone [odb::dbInst_create $block [$source getMaster] "eco_clock_copy_$clones"]
    set clone_net [odb::dbNet_create $block "eco_clock_copy_net_$clones"]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[lindex [scan::signal_inputs $source] 0] getNet]
    [$clone findITerm Y] connect $clone_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $clone_net
    }
    place_at $clone $far_x $far_y
    puts "ECO: clock net $name: [llength $far] of [llength $sinks] sinks moved to [$clone getName]"
    incr clones
}
puts "ECO: [dict size $slow_nets] clock nets with a sink over $clock_limit ps, $clones buffer copies"

# ------------------------------------------------------------------------------
# 5. Electrical and timing repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_in.spef
}
eco_status "after the edits"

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

# Only new, resized and moved cells move in legalization
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts_before $name]
        && [dict get $insts_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        if {![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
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
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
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
# Cells whose pins the router found without an access point in earlier runs
# of this stage (DRT-1231), though nothing beside them changed: their nets
# are routed again from the start
foreach name [split [string trim $::env(ECO_REROUTE_CELLS)]] {
    if {$name eq ""} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: ECO_REROUTE_CELLS names $name, which is not in the database"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set reroute [$net getName] $net
        }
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
    if {$attempt >= 3 || ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $log - inst_name]} {
        error "ECO: detailed routing failed: $message"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "ECO: detailed routing failed on $inst_name, which is not in the database: $message"
    }
    puts "ECO: routing attempt $attempt stopped at $inst_name without an access point; its nets lose their wires"
    global_route -start_incremental
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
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
