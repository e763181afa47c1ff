# ==============================================================================
# eco_passes.tcl : slew and shift-hold passes of the ECOs
# ==============================================================================

# The reduced outline's ECO (reduce_shift.tcl, reduce_eco.tcl) runs the
# passes that the base's ECO runs inline (eco_shift.tcl, eco.tcl). The base
# keeps its own copy while its stages stay those of run R25, whose stage
# hashes include those files. Needs hold_leftovers.tcl (endpoints_under).

namespace eval eco_pass {}

# An instance pin as the timer names it
proc eco_pass::sta_pin {name} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
        set pin [get_pins -quiet $name]
    }
    return $pin
}

proc eco_pass::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A HOLD_BUFFER ahead of an instance pin, placed at the pin's instance.
# Returns 0 where the name is no instance pin.
proc eco_pass::buffer_ahead {name buffer_name} {
    set pin [sta_pin $name]
    if {$pin eq ""} {
        return 0
    }
    set block [ord::get_db_block]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [centre $inst] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $::env(HOLD_BUFFER) -load_pins $pin -location [list [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}]] -buffer_name $buffer_name -net_name ${buffer_name}_net
    return 1
}

# ------------------------------------------------------------------------------
# Slew split
# ------------------------------------------------------------------------------

# repair_design finds slew violations on the extracted parasitics but plans
# its buffers on its own wire estimate, and it leaves a net whose routed wire
# is slower than that estimate. In R23 it left net18452, a BUFx6f 52 to 68 um
# from 22 of its 24 loads, at 324 ps against the Libraries' 320 ps at SS, and
# sign-off failed on it. Each load pin still over ECO_SLEW_LIMIT (ps) on the
# extracted parasitics takes, with the other loads of its net that lie more
# than ECO_SLEW_SPLIT um from the driver, an ECO_SLEW_BUFFER at their
# centroid.
proc eco_pass::pins_over_slew {limit} {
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

proc eco_pass::split_slow_nets {label {prefix eco_slew}} {
    set block [ord::get_db_block]
    set over [pins_over_slew $::env(ECO_SLEW_LIMIT)]
    puts "$label: [llength $over] load pins over $::env(ECO_SLEW_LIMIT) ps of slew after repair_design"
    set dbu [$block getDbUnitsPerMicron]
    set split_nets {}
    foreach name $over {
        set pin [sta_pin $name]
        if {$pin eq "" || [$pin is_top_level_port]} {
            puts "$label: slew at $name left, not an instance pin"
            continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[dict exists $split_nets [$net getName]]} {
            continue
        }
        dict set split_nets [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            puts "$label: slew at $name left, its net has no cell driver"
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
            puts "$label: slew at $name left, no load of [$net getName] beyond $::env(ECO_SLEW_SPLIT) um"
            continue
        }
        set x [expr {$sx / [llength $far] / $dbu}]
        set y [expr {$sy / [llength $far] / $dbu}]
        set index [dict size $split_nets]
        insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $far -location [list $x $y] \
            -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_net
        puts [format "$label: %s split, %d of its loads behind %s_%d at (%.1f, %.1f) um" [$net getName] \
                  [llength $far] $prefix $index $x $y]
    }
    set over [pins_over_slew $::env(ECO_SLEW_LIMIT)]
    puts "$label: [llength $over] load pins over $::env(ECO_SLEW_LIMIT) ps of slew after the splits, on the parasitics at hand"
}

# ------------------------------------------------------------------------------
# Shift-mode hold
# ------------------------------------------------------------------------------

# An ECO session times func alone: an input delay with a reference pin can't
# be replaced in a session, so the two modes can't be read one after the
# other. A session of its own reads the shift constraints on the extracted
# parasitics of both corners and lists each endpoint under `margin` with its
# worst slack (list_shift_hold); the ECO session then delays each listed pin
# (delay_shift_hold).
#
# In R23 the ECO repaired func alone, and sign-off in shift found 55
# endpoints under 0 at FF, worst -25.3 ps: ring node D pins fed from the
# ring_in ports, whose budgets count from the core's mean arrival while the
# ring node's shift clock, through the clock mux, landed 30 ps later at FF.
proc eco_pass::list_shift_hold {out_file margin label} {
    sta::redirect_string_begin
    report_checks -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 -format end
    set report [sta::redirect_string_end]
    set out [open $out_file w]
    set listed 0
    set worst ""
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line - name slack]} {
            puts $out "$name $slack"
            incr listed
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    close $out
    puts "$label: $listed endpoints under $margin ps of hold in shift, worst [expr {$worst eq "" ? "none" : "$worst ps"}]"
}

# Earliest data arrival at a pin, rise and fall, in the session's units (ps)
proc eco_pass::arrivals {pin} {
    return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
}

# The arrivals of every listed pin at the start of the ECO session, before
# any repair, so that a func hold buffer that lands on a listed path counts
# towards its shortfall
proc eco_pass::shift_start {list_file label} {
    if {![file isfile $list_file]} {
        error "$label: $list_file is missing; the shift session lists the shift mode's hold endpoints"
    }
    set start {}
    set file [open $list_file]
    foreach line [split [read $file] "\n"] {
        if {[llength $line] != 2} {
            continue
        }
        set pin [sta_pin [lindex $line 0]]
        if {$pin ne "" && ![$pin is_top_level_port]} {
            dict set start [lindex $line 0] [arrivals $pin]
        }
    }
    close $file
    return $start
}

proc eco_pass::gain {pin start} {
    lassign [arrivals $pin] rise fall
    lassign $start rise_start fall_start
    return [expr {min($rise - $rise_start, $fall - $fall_start)}]
}

# Each listed pin takes HOLD_BUFFERs ahead of it until its earliest data
# arrival at the fast corner, rise and fall, has grown by its shortfall
# against ECO_SHIFT_HOLD_MARGIN since the session's start, up to
# ECO_SHIFT_BUFFERS. Setup slack in func is read before each buffer, which
# is skipped under HOLD_SETUP_RESERVE. The added delay is the same in either
# mode, since it lies on the data path alone. Returns the buffer count and
# the count of endpoints left short, each of which is logged.
proc eco_pass::delay_shift_hold {list_file start label {buffer_name eco_hold_shift}} {
    set shift_buffers 0
    set shift_left 0
    set file [open $list_file]
    foreach line [split [read $file] "\n"] {
        if {[llength $line] != 2} {
            continue
        }
        lassign $line name slack
        set need [expr {$::env(ECO_SHIFT_HOLD_MARGIN) - $slack}]
        if {![dict exists $start $name]} {
            puts "$label shift: $name left, not an instance pin"
            incr shift_left
            continue
        }
        set pin [sta_pin $name]
        set added 0
        while {[gain $pin [dict get $start $name]] < $need && $added < $::env(ECO_SHIFT_BUFFERS)} {
            if {[get_property $pin slack_max] < $::env(HOLD_SETUP_RESERVE)} {
                puts [format "$label shift: %s setup slack %.2f ps, under the reserve" $name [get_property $pin slack_max]]
                break
            }
            buffer_ahead $name $buffer_name
            incr added
        }
        set gained [gain $pin [dict get $start $name]]
        incr shift_buffers $added
        if {$gained < $need} {
            puts [format "$label shift: %s left %.2f ps short after %d buffers" $name [expr {$need - $gained}] $added]
            incr shift_left
        }
    }
    close $file
    puts "$label shift: $shift_buffers buffers ahead of the shift mode's hold endpoints, $shift_left endpoints left short"
    return [list $shift_buffers $shift_left]
}
