# ==============================================================================
# cts_repair.tcl : macros and ring clock mux onto the tree, then repair
# ==============================================================================

source $::env(PROJECT_SCRIPTS)/scan_order.tcl
source $::env(PROJECT_SCRIPTS)/clock_slew.tcl

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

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

# Late arrival of a rising clock at a pin, at the slow corner
proc arrival {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "Clock tree: no pin $name in the timer"
    }
    return [get_property $pin arrival_max_rise]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Pins disconnected or connected by odb after the builder ran are not seen by
# the timer's graph in this session (their slews read 0 and their arrivals
# stay as they were), so after each such edit the graph is built again, with
# the constraints kept, before the parasitics are estimated.
proc refresh_timer {} {
    sta::network_changed_non_sdc
    estimate_parasitics -placement
}

# Free nets of the core tree, each with the arrival at its driver
proc collect_tree_nets {core_root} {
    set ::tree_nets {}
    set pending [list $core_root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [scan::is_repeater [$iterm getInst]]} {
                set output [[scan::signal_output [$iterm getInst]] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
        set driver [$net getFirstOutput]
        set time [expr {$driver eq "NULL" ? 0.0 : [arrival [[$driver getInst] getName]/Y]}]
        set points {}
        foreach iterm [$net getITerms] {
            lappend points [pin_centre $iterm]
        }
        lappend ::tree_nets [list $net $time $points]
    }
}

# ------------------------------------------------------------------------------
# Built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again now that the tree exists.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set mux [$::ring_mux_input getInst]
set mux_name [$mux getName]
set ring_root [[scan::signal_output $mux] getNet]
set core_root [tree_root $::ring_mux_source]

# ------------------------------------------------------------------------------
# Gated registers back on their gates, and the free branch delayed
# ------------------------------------------------------------------------------

# cts.tcl held the gated registers off their gates, so the builder has
# balanced the gates' clock pins against the free registers. Connected
# again, each gate drives its registers directly, and they land one gate
# delay after the free registers. The free registers' branch, the highest
# net above them with no gate below it, takes delay buffers ahead of its
# driver until the two means are within half a buffer's delay.
set reconnected 0
foreach entry $::gated_registers {
    lassign $entry gate output loads
    foreach iterm $loads {
        $iterm connect $output
        incr reconnected
    }
}
# Pins connected again after the builder ran are missing from the timer's
# graph (their slews read 0 and their arrivals stay as before the tree),
# so the graph is built again; the constraints stay as they are.
refresh_timer

# The tree as built, with the registers back on their gates, is kept for
# reading the balance below.
write_db $::env(RESULTS_DIR)/4_1_cts_built.odb

# Slow clock pins, mostly gates driving many registers, are mended first,
# so that the balance below is measured on the sizes that slew needs.
for {set round 1} {$round <= 3} {incr round} {
    if {![split_slow_clock_nets $::env(CTS_SINK_SLEW) cts_gate_slew_$round]} {
        break
    }
    detailed_placement
    refresh_timer
}

proc gates_below {net} {
    set gates 0
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[scan::is_repeater $inst]} {
                set output [[scan::signal_output $inst] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[string match ICG* [[$inst getMaster] getName]]} {
                incr gates
            }
        }
    }
    return $gates
}

proc free_registers_below {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[scan::is_repeater $inst]} {
                set output [[scan::signal_output $inst] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![$inst isBlock]
                      && ![string match ICG* [[$inst getMaster] getName]]} {
                lappend sinks "[$inst getName]/CLK"
            }
        }
    }
    return $sinks
}

proc gated_registers_mean {} {
    set arrivals {}
    foreach entry $::gated_registers {
        lassign $entry gate output loads
        foreach iterm $loads {
            lappend arrivals [arrival "[[$iterm getInst] getName]/CLK"]
        }
    }
    return [mean $arrivals]
}

set free_sinks [free_registers_below $core_root]
set free_branch [[sta::sta_to_db_pin [sta::find_pin [lindex $free_sinks 0]]] getNet]
while 1 {
    set driver [$free_branch getFirstOutput]
    if {$driver eq "NULL" || ![scan::is_repeater [$driver getInst]]} {
        break
    }
    set above [[lindex [scan::signal_inputs [$driver getInst]] 0] getNet]
    if {[gates_below $above]} {
        break
    }
    set free_branch $above
}
set branch_sinks [llength [free_registers_below $free_branch]]
set branch_driver [$free_branch getFirstOutput]
if {$branch_driver eq "NULL" || ![scan::is_repeater [$branch_driver getInst]]} {
    error "Clock tree: the free registers' branch [$free_branch getName] has no buffer to delay"
}
if {$branch_sinks < 0.95 * [llength $free_sinks]} {
    error "Clock tree: the free registers' branch [$free_branch getName] holds $branch_sinks of [llength $free_sinks] free registers"
}
set branch_driver [$branch_driver getInst]
set free_delay_master [[ord::get_db] findMaster $::env(CTS_FREE_DELAY_BUFFER)]
set gated_mean [gated_registers_mean]
set free_mean [mean [lmap name $free_sinks {arrival $name}]]
puts [format "Clock tree: %d gated registers on their %d gates; gated mean %.1f ps, free mean %.1f ps; free branch %s (%d of %d free registers)" \
          $reconnected [llength $::gated_registers] $gated_mean $free_mean [$free_branch getName] $branch_sinks \
          [llength $free_sinks]]

# A buffer there moves the free registers by its whole delay, about 30 ps
# at SS, so one is kept only where it brings the two means closer.
set free_delays 0
while {$free_delays < $::env(CTS_FREE_DELAY_LIMIT)} {
    set miss [expr {abs($gated_mean - $free_mean)}]
    set clock [lindex [scan::signal_inputs $branch_driver] 0]
    set input [$clock getNet]
    set buffer [odb::dbInst_create $block $free_delay_master free_branch_delay_$free_delays]
    set output [odb::dbNet_create $block free_branch_delay_net_$free_delays]
    $output setSigType CLOCK
    $clock disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $clock connect $output
    $buffer setLocation {*}[$branch_driver getLocation]
    $buffer setPlacementStatus PLACED
    refresh_timer
    set new_gated [gated_registers_mean]
    set new_free [mean [lmap name $free_sinks {arrival $name}]]
    if {abs($new_gated - $new_free) >= $miss} {
        $clock disconnect
        [$buffer findITerm A] disconnect
        [$buffer findITerm Y] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        $clock connect $input
        refresh_timer
        break
    }
    set gated_mean $new_gated
    set free_mean $new_free
    incr free_delays
}
if {$free_delays} {
    detailed_placement
    refresh_timer
}
set gated_mean [gated_registers_mean]
set free_mean [mean [lmap name $free_sinks {arrival $name}]]
puts [format "Clock tree: %d delay buffers ahead of %s; gated mean %.1f ps, free mean %.1f ps" \
          $free_delays [$branch_driver getName] $gated_mean $free_mean]

# ------------------------------------------------------------------------------
# Leaf drivers sized to the core's mean
# ------------------------------------------------------------------------------

# Each cell that drives register clock pins only (a clock gate or a leaf
# buffer of the core tree) takes the next size up when its registers land
# more than CTS_BALANCE_TOLERANCE after the mean of all core registers, and
# the next size down when they land that much before it, unless that puts
# a clock pin over CTS_SINK_SLEW. A gate still early by more than
# CTS_GATE_TOLERANCE + 4 ps at its smallest size takes a delay buffer
# ahead of its clock pin (gate balancing below).
set ::gate_sizes $::env(CTS_GATE_SIZES)
set ::leaf_sizes $::env(CTS_LEAF_SIZES)

proc leaf_drivers {core_root} {
    set drivers {}
    set pending [list $core_root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers {}
        set others 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[scan::is_repeater $inst]} {
                set output [[scan::signal_output $inst] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
                incr others
            } elseif {[string match ICG* $master]} {
                set output [[$inst findITerm GCLK] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
                incr others
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![$inst isBlock]} {
                lappend registers "[$inst getName]/CLK"
            }
        }
        set driver [$net getFirstOutput]
        if {[llength $registers] && !$others && $driver ne "NULL"} {
            lappend drivers [list [$driver getInst] $registers]
        }
    }
    return $drivers
}

proc size_list {master} {
    if {[lsearch -exact $::gate_sizes $master] >= 0} {
        return $::gate_sizes
    }
    if {[lsearch -exact $::leaf_sizes $master] >= 0} {
        return $::leaf_sizes
    }
    return {}
}

proc balance_leaf_drivers {core_root rounds} {
    set db [ord::get_db]
    set drivers [leaf_drivers $core_root]
    set floor {}
    set up 0
    set down 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set all {}
        set means {}
        foreach entry $drivers {
            lassign $entry inst registers
            set arrivals [lmap name $registers {arrival $name}]
            lappend all {*}$arrivals
            lappend means [mean $arrivals]
        }
        set target [mean $all]
        set lowered {}
        set changed 0
        foreach entry $drivers group $means {
            lassign $entry inst registers
            set master [[$inst getMaster] getName]
            set sizes [size_list $master]
            set size [lsearch -exact $sizes $master]
            if {$size < 0} {
                continue
            }
            if {$group - $target > $::env(CTS_BALANCE_TOLERANCE) && $size < [llength $sizes] - 1} {
                $inst swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
                incr up
                incr changed
            } elseif {$group - $target < -$::env(CTS_BALANCE_TOLERANCE) && $size > 0
                      && ![dict exists $floor [$inst getName]]} {
                $inst swapMaster [$db findMaster [lindex $sizes [expr {$size - 1}]]]
                lappend lowered [list $inst $master $registers]
                incr down
                incr changed
            }
        }
        # A smaller driver that puts a clock pin over the slew target goes
        # back and stays at that size.
        set restored 0
        foreach entry $lowered {
            lassign $entry inst master registers
            set worst [tcl::mathfunc::max {*}[lmap name $registers {get_property [sta::find_pin $name] slew_max}]]
            if {$worst > $::env(CTS_SINK_SLEW)} {
                $inst swapMaster [$db findMaster $master]
                dict set floor [$inst getName] 1
                incr down -1
                incr restored
            }
        }
        puts [format "Clock tree: balance round %d, target %.1f ps, %d leaf drivers changed, %d restored for slew" \
                  $round $target $changed $restored]
        if {!$changed} {
            break
        }
    }
    detailed_placement
    refresh_timer
    return [list $up $down]
}

lassign [balance_leaf_drivers $core_root $::env(CTS_BALANCE_ROUNDS)] up down
set gated_mean [gated_registers_mean]
set free_mean [mean [lmap name $free_sinks {arrival $name}]]
puts [format "Clock tree: leaf drivers %d sized up, %d down; gated mean %.1f ps, free mean %.1f ps" \
          $up $down $gated_mean $free_mean]

set ring_insertion {}
set core_arrivals {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [$inst isBlock]
        || [string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set root [scan::clock_root $inst]
    if {$root eq $ring_root} {
        lappend ring_insertion [expr {[arrival [$inst getName]/CLK] - [arrival $mux_name/Y]}]
    } elseif {$root eq $core_root} {
        lappend core_arrivals [arrival [$inst getName]/CLK]
    }
}
set core_mean [mean $core_arrivals]

collect_tree_nets $core_root

# The tree net for a point, within an arrival window: the nearest, with 1 ps
# charged for each um away and 30 ps for each hook-up it already took, so
# that no net ends up driving several far buffers
set ::hookups {}
proc nearest_tree_net {x y earliest latest {reach Inf}} {
    set best ""
    set best_cost Inf
    foreach entry $::tree_nets {
        lassign $entry net time points
        if {$time < $earliest || $time > $latest} {
            continue
        }
        set taken [expr {[dict exists $::hookups [$net getId]] ? [dict get $::hookups [$net getId]] : 0}]
        foreach point $points {
            lassign $point px py
            set distance [expr {(abs($px - $x) + abs($py - $y)) / double($::dbu)}]
            if {$distance > $reach} {
                continue
            }
            set cost [expr {$distance + 30 * $taken}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $net $time $distance]
            }
        }
    }
    if {$best ne ""} {
        dict incr ::hookups [[lindex $best 0] getId]
    }
    return $best
}
puts [format "Clock tree: core mean arrival %.1f ps over %d registers, %d free tree nets" $core_mean \
          [llength $core_arrivals] [llength $::tree_nets]]

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# Each macro gets a BUFx12 of its own at its clock pins. Hung one level above
# the nearest leaf, the macros sat 70 to 150 ps after the core's mean, which
# took hold from every register-file write. The buffer now hangs on the
# nearest tree net that lands the pins on the core's mean arrival less
# MACRO_CLOCK_LEAD.
set macro_pins {}
foreach entry $::macro_clock_pins {
    lassign $entry iterm root
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_target [expr {$core_mean - $::env(MACRO_CLOCK_LEAD)}]
set index 0
set macro_buffers {}
foreach name [dict keys $macro_pins] {
    set iterms [dict get $macro_pins $name]
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [pin_centre $iterm] px py
        set x [expr {$x + $px / [llength $iterms]}]
        set y [expr {$y + $py / [llength $iterms]}]
    }
    set feed [nearest_tree_net $x $y [expr {$macro_target - 90}] [expr {$macro_target - 30}]]
    if {$feed eq ""} {
        error "Clock tree: no core tree net for $name"
    }
    lassign $feed net time distance

    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
    set output [odb::dbNet_create $block clknet_macro_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
        $iterm connect $output
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend macro_buffers [list $name [lindex $iterms 0] $net $time $distance]
    incr index
}

# ------------------------------------------------------------------------------
# Ring node shift clock
# ------------------------------------------------------------------------------

# In shift mode the ring node's registers exchange data with core registers
# and the ports, whose budgets count from the core's mean arrival. The mux's
# core_clk input joins the nearest tree net that is early by up to 100 ps,
# and delay buffers beside the mux make up the rest. The ring node's subtree
# is measured on ring_clk, which the mux passes in func.
set mux_delay [expr {[arrival $mux_name/Y] - [arrival $mux_name/$::env(RING_CLOCK_MUX_FUNC_PIN)]}]
set ring_mean [mean $ring_insertion]
set wanted [expr {$core_mean - $mux_delay - $ring_mean}]
lassign [pin_centre $::ring_mux_input] mux_x mux_y
set feed [nearest_tree_net $mux_x $mux_y [expr {$wanted - 100}] $wanted]
if {$feed eq ""} {
    error "Clock tree: no core tree net within 100 ps before $wanted ps"
}
lassign $feed net time distance
$::ring_mux_input connect $net

# The macro buffers land on the pins' edge inside the halo. Legalize them
# before any estimate. The macro pins and the mux input left their nets
# before the tree was built and are in the timer's graph only once it is
# built again.
detailed_placement
refresh_timer

foreach entry $macro_buffers {
    lassign $entry name iterm net time distance
    puts [format "Clock tree: %s on %s (%.1f ps, %.1f um away), clock pin at %.1f ps against %.1f ps" $name \
              [$net getName] $time $distance [arrival $name/[[$iterm getMTerm] getName]] $macro_target]
}

# The window above assumes 30 to 90 ps from the tree net to the pins. A
# BUFx12 hung 30 to 50 um from its net takes more, and in the trials of
# R22 two macros landed 56 and 69 ps late. A macro more than
# MACRO_CLOCK_SLACK ps late takes the nearest net that much earlier within
# MACRO_CLOCK_REACH um, and goes back to its first net when the move does
# not bring it nearer its target. With no reach, R29's first tree hung two
# buffers 130 um from their nets, 67 and 100 ps late, and left a 275 ps
# slew at the input of one of them.
set rehung {}
foreach entry $macro_buffers {
    lassign $entry name iterm net time distance
    set late [expr {[arrival $name/[[$iterm getMTerm] getName]] - $macro_target}]
    if {$late <= $::env(MACRO_CLOCK_SLACK)} {
        continue
    }
    set buffer_input [[[$iterm getNet] getFirstOutput] getInst]
    lassign [pin_centre [$buffer_input findITerm A]] x y
    set feed [nearest_tree_net $x $y [expr {$time - $late - 20}] [expr {$time - $late + 10}] \
                  $::env(MACRO_CLOCK_REACH)]
    if {$feed eq ""} {
        puts [format "Clock tree: %s %.1f ps late, no earlier tree net within %s um" $name $late \
                  $::env(MACRO_CLOCK_REACH)]
        continue
    }
    lassign $feed new_net new_time new_distance
    [$buffer_input findITerm A] disconnect
    [$buffer_input findITerm A] connect $new_net
    lappend rehung [list $name $iterm $net $late]
}
if {[llength $rehung]} {
    refresh_timer
    set restored 0
    foreach entry $rehung {
        lassign $entry name iterm old_net old_late
        set late [expr {[arrival $name/[[$iterm getMTerm] getName]] - $macro_target}]
        if {abs($late) < abs($old_late)} {
            continue
        }
        set buffer_input [[[$iterm getNet] getFirstOutput] getInst]
        [$buffer_input findITerm A] disconnect
        [$buffer_input findITerm A] connect $old_net
        puts [format "Clock tree: %s %.1f ps late on the earlier net, back on %s" $name $late [$old_net getName]]
        incr restored
    }
    if {$restored} {
        refresh_timer
    }
    foreach entry $macro_buffers {
        lassign $entry name iterm
        set net [[[[[$iterm getNet] getFirstOutput] getInst] findITerm A] getNet]
        puts [format "Clock tree: %s now on %s, clock pin at %.1f ps against %.1f ps" $name [$net getName] \
                  [arrival $name/[[$iterm getMTerm] getName]] $macro_target]
    }
}

set landed [expr {[arrival $mux_name/$::env(RING_CLOCK_MUX_TEST_PIN)] + $mux_delay + $ring_mean}]
puts [format "Clock tree: %s/%s on %s (%.1f ps, %.1f um away), ring node lands at %.1f ps against %.1f ps" \
          $mux_name $::env(RING_CLOCK_MUX_TEST_PIN) [$net getName] $time $distance $landed $core_mean]
set delay_master [[ord::get_db] findMaster $::env(RING_CLOCK_DELAY_BUFFER)]
set delays 0
while {$landed < $core_mean - $::env(RING_CLOCK_TOLERANCE) && $delays < 12} {
    set buffer [odb::dbInst_create $block $delay_master ring_shift_delay_$delays]
    set output [odb::dbNet_create $block ring_shift_delay_net_$delays]
    $output setSigType CLOCK
    set input [$::ring_mux_input getNet]
    $::ring_mux_input disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $::ring_mux_input connect $output
    $buffer setLocation $mux_x $mux_y
    $buffer setPlacementStatus PLACED
    incr delays
    detailed_placement
    refresh_timer
    set landed [expr {[arrival $mux_name/$::env(RING_CLOCK_MUX_TEST_PIN)] + $mux_delay + $ring_mean}]
}
puts [format "Clock tree: %d delay buffers ahead of %s/%s, ring node lands at %.1f ps against %.1f ps" \
          $delays $mux_name $::env(RING_CLOCK_MUX_TEST_PIN) $landed $core_mean]

# ------------------------------------------------------------------------------
# Slow clock pins
# ------------------------------------------------------------------------------

for {set round 1} {$round <= 3} {incr round} {
    if {![split_slow_clock_nets $::env(CTS_SINK_SLEW) cts_slew_$round]} {
        break
    }
    detailed_placement
    refresh_timer
}
report_clock_slews $::env(CTS_SINK_SLEW)

# ------------------------------------------------------------------------------
# Early clock gates
# ------------------------------------------------------------------------------

# Once every other change to the tree is in (macro buffers, ring node, slow
# clock pins), the leaf drivers are sized once more, and a gate whose
# registers still land more than CTS_GATE_TOLERANCE + 4 ps before the free
# registers' mean takes a delay buffer ahead of its clock pin, up to three,
# with the mean taken again each round.
proc registers_below {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[scan::is_repeater $inst]} {
                set output [[scan::signal_output $inst] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
                lappend sinks "[$inst getName]/CLK"
            }
        }
    }
    return $sinks
}

proc gate_groups {core_root} {
    set groups {}
    foreach gate [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$gate getMaster] getName]]
                && [tree_root [[$gate findITerm CLK] getNet]] eq $core_root} {
            set sinks [registers_below [[$gate findITerm GCLK] getNet]]
            if {[llength $sinks]} {
                lappend groups [list $gate [mean [lmap name $sinks {arrival $name}]]]
            }
        }
    }
    return $groups
}

lassign [balance_leaf_drivers $core_root 2] up down
puts "Clock tree: leaf drivers $up sized up, $down down after the macros and the ring node"

set delay_master [[ord::get_db] findMaster $::env(RING_CLOCK_DELAY_BUFFER)]
set delayed 0
set before [lmap entry [gate_groups $core_root] {lindex $entry 1}]
proc core_registers_mean {core_root} {
    set arrivals {}
    foreach entry [leaf_drivers $core_root] {
        lassign $entry inst registers
        lappend arrivals {*}[lmap name $registers {arrival $name}]
    }
    return [mean $arrivals]
}

for {set round 1} {$round <= 3} {incr round} {
    set core_mean [core_registers_mean $core_root]
    set added 0
    foreach entry [gate_groups $core_root] {
        lassign $entry gate group
        if {$group - $core_mean >= -$::env(CTS_GATE_TOLERANCE) - 4} {
            continue
        }
        set clock [$gate findITerm CLK]
        set input [$clock getNet]
        set buffer [odb::dbInst_create $block $delay_master gate_delay_${round}_$added]
        set output [odb::dbNet_create $block gate_delay_net_${round}_$added]
        $output setSigType CLOCK
        $clock disconnect
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        $clock connect $output
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
        incr added
    }
    if {!$added} {
        break
    }
    incr delayed $added
    detailed_placement
    refresh_timer
}
set free_mean [mean [lmap name [registers_below $core_root] {arrival $name}]]
set core_mean [core_registers_mean $core_root]
set after [lmap entry [gate_groups $core_root] {lindex $entry 1}]
puts [format "Clock tree: %d delay buffers ahead of early clock gates; gated groups %.1f to %.1f ps before, %.1f to %.1f ps after, free mean %.1f ps, core mean %.1f ps" \
          $delayed [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
          [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $free_mean $core_mean]
report_clock_slews $::env(CTS_SINK_SLEW)

# ------------------------------------------------------------------------------
# Scan order and clock routing rule
# ------------------------------------------------------------------------------

scan::order_by_leaf $::env(RESULTS_DIR)/scan_chains_place.tsv $core_root $::env(RESULTS_DIR)/scan_chains.tsv

# Every clock net that drives no register, latch or macro clock pin routes
# at twice the spacing.
create_ndr -name clock_double_spacing -spacing *2 -width *1
set ruled 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ([[$iterm getInst] isBlock] || ([[$iterm getMTerm] getName] eq "CLK"
                && ![string match ICG* [[[$iterm getInst] getMaster] getName]]))} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        $net setNonDefaultRule [$block findNonDefaultRule clock_double_spacing]
        incr ruled
    }
}
puts "Clock tree: $ruled clock nets above the leaves at double spacing"
refresh_timer

# The database before repair is kept for reading the hold paths.
write_db $::env(RESULTS_DIR)/4_1_cts_unrepaired.odb

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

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
