# ==============================================================================
# clock_slew.tcl : clock pins over the tree's slew target
# ==============================================================================

# Every input pin of the clock network, from the clock ports down through
# buffers, clock gates and the ring clock mux
proc clock_network_pins {} {
    set block [ord::get_db_block]
    set pending {}
    foreach port {core_clk ring_clk} {
        set net [[$block findBTerm $port] getNet]
        if {$net ne "NULL"} {
            lappend pending $net
        }
    }
    set seen {}
    set pins {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lappend pins $iterm
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output ""
            if {[scan::is_repeater $inst] || [string match ICG* $master]} {
                set output [scan::signal_output $inst]
            } elseif {[string match AO22* $master] && [$inst getName] eq $::env(RING_CLOCK_MUX)} {
                set output [$inst findITerm Y]
            }
            if {$output ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return $pins
}

proc pin_slew {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} {
        error "clock slew: no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] in the timer"
    }
    return [get_property $pin slew_max]
}

proc report_clock_slews {limit} {
    set over 0
    set worst 0
    set worst_name ""
    set pins [clock_network_pins]
    foreach iterm $pins {
        set slew [pin_slew $iterm]
        if {$slew > $limit} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    puts [format "Clock slew: %d of %d clock pins over %s ps, worst %.1f ps at %s" $over [llength $pins] \
              $limit $worst $worst_name]
    return $over
}

# A net with a slow pin gets the next size up of its driver, a buffer at the
# port where a clock port drives it, and, on a leaf net, a copy of its
# driving buffer or clock gate for the group of sinks about the sink
# farthest from it.
# Returns the number of changes.
proc split_slow_clock_nets {limit prefix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    set gate_sizes $::env(CTS_GATE_SIZES)

    set slow_nets {}
    foreach iterm [clock_network_pins] {
        if {[pin_slew $iterm] > $limit} {
            dict set slow_nets [[$iterm getNet] getId] [$iterm getNet]
        }
    }

    set resized 0
    set copies 0
    set port_buffers 0
    set leaf_buffers 0
    foreach net [dict values $slow_nets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" && [llength [$net getBTerms]] == 1} {
            set port [lindex [$net getBTerms] 0]
            set buffer [odb::dbInst_create $block [$db findMaster [lindex $sizes end]] "${prefix}_port_$port_buffers"]
            set output [odb::dbNet_create $block "${prefix}_port_${port_buffers}_net"]
            $output setSigType CLOCK
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $output
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            set box [$port getBBox]
            $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            $buffer setPlacementStatus PLACED
            incr port_buffers
            continue
        }
        if {$driver eq "NULL"} {
            puts "Clock slew: [$net getName] has no driver to size or copy"
            continue
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        set gate_size [lsearch -exact $gate_sizes $master]
        if {$gate_size >= 0 && $gate_size < [llength $gate_sizes] - 1} {
            $source swapMaster [$db findMaster [lindex $gate_sizes [expr {$gate_size + 1}]]]
            incr resized
            continue
        }
        if {$gate_size < 0 && ![scan::is_repeater $source]} {
            puts "Clock slew: [$net getName] is driven by $master, left"
            continue
        }
        set size [lsearch -exact $sizes $master]
        if {$size >= 0 && $size < [llength $sizes] - 1} {
            $source swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
            incr resized
            continue
        }

        # Two groups of sinks by place, one about the driver and one about the
        # sink farthest from it
        lassign [scan::centre $source] driver_x driver_y
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        set far_x $driver_x
        set far_y $driver_y
        set far_distance -1
        foreach iterm $sinks {
            lassign [scan::centre [$iterm getInst]] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance > $far_distance} {
                set far_distance $distance
                set far_x $x
                set far_y $y
            }
        }
        set far {}
        for {set round 0} {$round < 4} {incr round} {
            set far {}
            foreach iterm $sinks {
                lassign [scan::centre [$iterm getInst]] x y
                if {abs($x - $far_x) + abs($y - $far_y) < abs($x - $driver_x) + abs($y - $driver_y)} {
                    lappend far $iterm
                }
            }
            if {![llength $far]} {
                break
            }
            set sum_x 0.0
            set sum_y 0.0
            foreach iterm $far {
                lassign [scan::centre [$iterm getInst]] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set far_x [expr {int($sum_x / [llength $far])}]
            set far_y [expr {int($sum_y / [llength $far])}]
        }
        if {![llength $far]} {
            set far $sinks
        }

        # A leaf net's far sinks get a copy of the driver, which changes their
        # arrival little. A net that feeds buffers is left at its largest
        # driver: repeaters halfway along such nets stacked up to six on one
        # branch over the rounds and put its registers 84 ps after the mean
        # (R13).
        set leaf 1
        foreach iterm $sinks {
            if {[scan::is_repeater [$iterm getInst]]} {
                set leaf 0
            }
        }
        # Registers on a net that also feeds buffers sit one buffer level
        # above the leaves, so they move behind a leaf buffer of their own,
        # which also brings their arrival nearer the leaf level's (R28 missed
        # on such a register).
        if {!$leaf} {
            set registers {}
            foreach iterm $sinks {
                if {[string match *DFF* [[[$iterm getInst] getMaster] getName]]} {
                    lappend registers $iterm
                }
            }
            if {[llength $registers]} {
                set sum_x 0.0
                set sum_y 0.0
                foreach iterm $registers {
                    lassign [scan::centre [$iterm getInst]] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                }
                set name "${prefix}_leaf_$leaf_buffers"
                set buffer [odb::dbInst_create $block [$db findMaster [lindex $sizes 0]] $name]
                set buffer_net [odb::dbNet_create $block "${name}_net"]
                $buffer_net setSigType CLOCK
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $buffer_net
                foreach iterm $registers {
                    $iterm disconnect
                    $iterm connect $buffer_net
                }
                $buffer setLocation [expr {int($sum_x / [llength $registers])}] [expr {int($sum_y / [llength $registers])}]
                $buffer setPlacementStatus PLACED
                incr leaf_buffers
                continue
            }
        }
        if {!$leaf || [llength $far] == [llength $sinks]} {
            puts "Clock slew: [$net getName] feeds buffers or has one group of sinks, left"
            continue
        }
        set name "${prefix}_$copies"
        set copy [odb::dbInst_create $block [$source getMaster] $name]
        set copy_net [odb::dbNet_create $block "${name}_net"]
        $copy_net setSigType CLOCK
        foreach input [scan::signal_inputs $source] {
            [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
        }
        $copy setLocation $far_x $far_y
        [scan::signal_output $copy] connect $copy_net
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setPlacementStatus PLACED
        incr copies
    }
    puts "Clock slew: [dict size $slow_nets] clock nets with a pin over $limit ps, $resized drivers sized up,\
          $copies buffer copies, $leaf_buffers leaf buffers, $port_buffers port buffers"
    return [expr {$resized + $copies + $leaf_buffers + $port_buffers}]
}
