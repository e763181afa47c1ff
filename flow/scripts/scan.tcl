# ==============================================================================
# scan.tcl : scan flop swap and location-based chain stitching
# ==============================================================================

namespace eval scan {
    variable chains      8
    variable scan_master {^SDF[HL]x\d+_ASAP7_75t_\w+$}
    variable lockup_cell DLLx1_ASAP7_75t_L
    variable input_buffer BUFx2_ASAP7_75t_L
    variable output_buffer BUFx4_ASAP7_75t_L

    # --------------------------------------------------------------------------
    # Netlist helpers
    # --------------------------------------------------------------------------

    proc port_net {name} {
        set block [ord::get_db_block]
        set port  [$block findBTerm $name]
        if {$port eq "NULL"} {
            error "scan: port $name is missing"
        }
        set net [$port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            $port connect $net
        }
        return $net
    }

    proc output_net {inst pin} {
        set iterm [$inst findITerm $pin]
        set net   [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
            $iterm connect $net
        }
        return $net
    }

    proc signal_inputs {inst} {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins $iterm
            }
        }
        return $pins
    }

    proc signal_output {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return NULL
    }

    # Buffers and inverters have one signal input, one output and no clock
    proc is_repeater {inst} {
        return [expr {[$inst findITerm CLK] eq "NULL" && [llength [signal_inputs $inst]] == 1 \
            && [signal_output $inst] ne "NULL"}]
    }

    # The net where the clock of a register starts: a port, or the output of a
    # cell that is neither a repeater nor a clock gate (the ring clock mux)
    proc clock_root {inst} {
        variable roots
        if {[info exists roots($inst)]} {
            return $roots($inst)
        }
        set net [[$inst findITerm CLK] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set cell [$driver getInst]
            if {[is_repeater $cell]} {
                set net [[lindex [signal_inputs $cell] 0] getNet]
            } elseif {[string match ICG* [[$cell getMaster] getName]]} {
                set net [[$cell findITerm CLK] getNet]
            } else {
                break
            }
        }
        set roots($inst) $net
        return $net
    }

    # The clock gate that a register sits behind, through repeaters; empty for
    # a register on the free branch of its root
    proc clock_gate {inst} {
        set net [[$inst findITerm CLK] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set cell [$driver getInst]
            if {[string match ICG* [[$cell getMaster] getName]]} {
                return [$cell getName]
            }
            if {![is_repeater $cell]} {
                break
            }
            set net [[lindex [signal_inputs $cell] 0] getNet]
        }
        return ""
    }

    # The one register whose D the output of inst reaches through repeaters
    # alone, with no other load on the way; NULL if there is none
    proc pipeline_successor {inst} {
        set net [[$inst findITerm QN] getNet]
        while {$net ne "NULL"} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
                return NULL
            }
            set load [lindex $loads 0]
            set cell [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [$cell findITerm SI] ne "NULL"} {
                return $cell
            }
            if {![is_repeater $cell]} {
                return NULL
            }
            set net [[signal_output $cell] getNet]
        }
        return NULL
    }

    proc centre {inst} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # --------------------------------------------------------------------------
    # Swap, after the floorplan
    # --------------------------------------------------------------------------

    # Every DFFHQN and DFFLQN takes the scan flop of the same drive and Vt. The
    # instance is recreated under its own name, because the masters differ in
    # their pins. Reset synchronizer flops stay out of the chains: those with an
    # asynchronous reset have no scan twin, and the others keep the reset paths
    # clear of the chains too.
    proc replace_flops {} {
        set db       [ord::get_db]
        set block    [ord::get_db_block]
        set enable   [port_net scan_en]
        set replaced 0
        set kept     0

        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
                continue
            }
            set name [$inst getName]
            if {[string match *reset*sync* $name]} {
                incr kept
                continue
            }
            set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
            if {$scan_master eq "NULL"} {
                error "scan: no scan twin for $master ($name)"
            }

            set nets {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                    dict set nets [[$iterm getMTerm] getName] $net
                }
            }
            odb::dbInst_destroy $inst

            set scan_inst [odb::dbInst_create $block $scan_master $name]
            dict for {pin net} $nets {
                [$scan_inst findITerm $pin] connect $net
            }
            [$scan_inst findITerm SE] connect $enable
            incr replaced
        }
        puts "Scan: $replaced flops replaced by scan flops, $kept reset synchronizer flops kept"
    }

    # --------------------------------------------------------------------------
    # Stitch, after global placement
    # --------------------------------------------------------------------------

    # Segments are runs of registers where each feeds only the next one's D, a
    # synchronizer for example. A segment is stitched whole and in order, so no
    # chain ends on, or leaves from, a synchronizer's first stage.
    proc segments {flops} {
        set successor {}
        set has_predecessor {}
        foreach flop $flops {
            set next [pipeline_successor $flop]
            if {$next ne "NULL" && [clock_root $next] eq [clock_root $flop]} {
                dict set successor $flop $next
                dict set has_predecessor $next 1
            }
        }

        # Runs start at registers with no predecessor, and a closed loop of
        # registers, found on the second pass, anywhere
        set result {}
        set placed {}
        foreach pass {heads loops} {
            foreach start $flops {
                if {[dict exists $placed $start]} {
                    continue
                }
                if {$pass eq "heads" && [dict exists $has_predecessor $start]} {
                    continue
                }
                set segment {}
                set flop $start
                while {$flop ne "" && ![dict exists $placed $flop]} {
                    lappend segment $flop
                    dict set placed $flop 1
                    set flop [expr {[dict exists $successor $flop] ? [dict get $successor $flop] : ""}]
                }
                lappend result $segment
            }
        }
        return $result
    }

    # Nearest-neighbour order of segments, from the one nearest the start point
    proc order_segments {segments start} {
        set pending {}
        foreach segment $segments {
            lappend pending [list {*}[centre [lindex $segment 0]] {*}[centre [lindex $segment end]] $segment]
        }
        set ordered {}
        lassign $start x y
        while {[llength $pending]} {
            set best 0
            set best_distance Inf
            set index 0
            foreach entry $pending {
                set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lassign [lindex $pending $best] - - x y segment
            set pending [lreplace $pending $best $best]
            lappend ordered {*}$segment
        }
        return $ordered
    }

    # Registers behind one clock gate share a small subtree and arrive within
    # a few ps of each other, while the tree puts gated and free branches tens
    # of ps apart. In a trial tree on the placement of R08 the gated registers
    # were clocked about 60 ps before the free ones at the fast corner, 70% of
    # the shift links joined registers of different gates, and a shift path
    # from a gated register to a free one missed hold by up to 47 ps, as 6,798
    # of the 7,658 endpoints under 5 ps were scan inputs. The chain therefore
    # takes the free registers first and then each gate's registers in a
    # run, the next gate being the one nearest to the chain's last register,
    # so that the chain crosses between subtrees once a gate and passes from
    # the free branch to a gated one only once.
    proc order_by_gate {segments start} {
        set by_gate {}
        foreach segment $segments {
            dict lappend by_gate [clock_gate [lindex $segment 0]] $segment
        }
        set ordered {}
        if {[dict exists $by_gate ""]} {
            set ordered [order_segments [dict get $by_gate ""] $start]
            set start [centre [lindex $ordered end]]
            dict unset by_gate ""
        }
        while {[dict size $by_gate]} {
            lassign $start x y
            set best ""
            set best_distance Inf
            dict for {gate group} $by_gate {
                foreach segment $group {
                    lassign [centre [lindex $segment 0]] sx sy
                    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
                    if {$distance < $best_distance} {
                        set best $gate
                        set best_distance $distance
                    }
                }
            }
            set run [order_segments [dict get $by_gate $best] $start]
            lappend ordered {*}$run
            set start [centre [lindex $run end]]
            dict unset by_gate $best
        }
        return $ordered
    }

    # The chain's last register drives scan_out in place of the RTL's tie cell,
    # through whatever port buffer the flow put in, or else through a buffer
    # of its own at the port, so that the port meets no logic directly.
    proc drive_scan_out {port_name source_net} {
        variable output_buffer
        set db    [ord::get_db]
        set block [ord::get_db_block]
        set load  [$block findBTerm $port_name]
        set net   [port_net $port_name]
        set driver [$net getFirstOutput]
        while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
            set load [lindex [signal_inputs [$driver getInst]] 0]
            set net [$load getNet]
            if {$net eq "NULL"} {
                set driver NULL
                break
            }
            set driver [$net getFirstOutput]
        }
        $load disconnect
        if {$load eq [$block findBTerm $port_name]} {
            set name [regsub -all {[][]} $port_name _]
            set buffer [odb::dbInst_create $block [$db findMaster $output_buffer] "${name}buffer"]
            set box [$load getBBox]
            $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $source_net
            set port_net [odb::dbNet_create $block "${name}buffer_net"]
            [$buffer findITerm Y] connect $port_net
            $load connect $port_net
        } else {
            $load connect $source_net
        }
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$driver getInst]
            }
            odb::dbNet_destroy $net
        }
    }

    proc stitch_chains {file_name} {
        variable chains
        variable scan_master
        variable lockup_cell
        variable input_buffer
        set db    [ord::get_db]
        set block [ord::get_db_block]

        set flops {}
        foreach inst [$block getInsts] {
            if {[regexp $scan_master [[$inst getMaster] getName]]} {
                lappend flops $inst
            }
        }
        if {![llength $flops]} {
            error "scan: no scan flops to stitch"
        }

        # Segments sorted bottom to top, cut into bands of equal flop count
        set keyed {}
        foreach segment [segments $flops] {
            lappend keyed [list [lindex [centre [lindex $segment 0]] 1] $segment]
        }
        set total [llength $flops]
        set bands [lrepeat $chains {}]
        set filled 0
        foreach entry [lsort -integer -index 0 $keyed] {
            set segment [lindex $entry 1]
            set band [expr {min($chains - 1, ($filled + [llength $segment] / 2) * $chains / $total)}]
            lset bands $band [concat [lindex $bands $band] [list $segment]]
            incr filled [llength $segment]
        }

        set report [open $file_name w]
        puts $report "chain\tposition\tinstance\tcell"
        set lockups 0
        for {set k 0} {$k < $chains} {incr k} {
            set start [centre [lindex [lindex [lindex $bands $k] 0] 0]]
            set port [$block findBTerm "scan_in\[$k\]"]
            if {$port ne "NULL" && [llength [$port getBPins]]} {
                set box [$port getBBox]
                set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }

            # Registers behind one clock root stay together, with a lockup latch
            # wherever the chain passes from one root to the next.
            set by_root {}
            foreach segment [lindex $bands $k] {
                dict lappend by_root [[clock_root [lindex $segment 0]] getName] $segment
            }

            # The port buffers were placed before the chains existed, so
            # scan_in gets its buffer here. Without one, hold repair cannot
            # delay the first flop's SI behind the port.
            set buffer [odb::dbInst_create $block [$db findMaster $input_buffer] "scan_in_buffer_$k"]
            $buffer setLocation {*}[lmap value $start {expr {int($value)}}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect [port_net "scan_in\[$k\]"]
            set net [output_net $buffer Y]

            # The root with the most registers (the core's) comes last, so that
            # the chain ends on a core_clk register and scan_out is timed on
            # core_clk in every mode. A chain that ended on the ring node's
            # registers put ring_clk data on scan_out in functional mode (R08).
            set roots [lsort [dict keys $by_root]]
            set roots [lsort -command [list apply {{by_root a b} {
                expr {[llength [concat {*}[dict get $by_root $a]]] - [llength [concat {*}[dict get $by_root $b]]]}
            }} $by_root] $roots]
            # A chain that holds ring node registers starts on one core register,
            # so that scan_in meets a register of its own clock, then takes the
            # ring node's run between two lockup latches and ends on the rest of
            # the core's. A head latch on either clock missed hold against
            # scan_in by up to 64 ps (R13, R14).
            set previous ""
            set position 0
            set runs {}
            if {[llength $roots] > 1} {
                set core_order [order_by_gate [dict get $by_root [lindex $roots end]] $start]
                lappend runs [list flops [lrange $core_order 0 0]]
                foreach root [lrange $roots 0 end-1] {
                    lappend runs [list segments [dict get $by_root $root]]
                }
                lappend runs [list flops [lrange $core_order 1 end]]
            } else {
                lappend runs [list segments [dict get $by_root [lindex $roots 0]]]
            }
            foreach run $runs {
                lassign $run kind data
                set flops [expr {$kind eq "flops" ? $data : [order_by_gate $data $start]}]
                foreach flop $flops {
                    if {$previous ne "" && [clock_root $previous] ne [clock_root $flop]} {
                        set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_${k}_$lockups"]
                        $latch setLocation {*}[centre $previous]
                        $latch setPlacementStatus PLACED
                        [$latch findITerm D] connect $net
                        [$latch findITerm CLK] connect [clock_root $previous]
                        set net [output_net $latch Q]
                        puts $report "$k\t$position\t[$latch getName]\t$lockup_cell"
                        incr position
                        incr lockups
                    }
                    [$flop findITerm SI] connect $net
                    puts $report "$k\t$position\t[$flop getName]\t[[$flop getMaster] getName]"
                    incr position
                    set net [output_net $flop QN]
                    set previous $flop
                    set start [centre $flop]
                }
            }
            drive_scan_out "scan_out\[$k\]" $net
            puts "Scan: chain $k has [llength [concat {*}[lindex $bands $k]]] flops"
        }
        close $report
        puts "Scan: $total flops in $chains chains, $lockups lockup latches, list in $file_name"
    }
}
