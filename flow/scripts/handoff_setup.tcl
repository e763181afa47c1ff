# ==============================================================================
# handoff_setup.tcl : inputs and clocks of a hand-off session
# ==============================================================================

proc handoff_fail {message} {
    puts "HANDOFF FAIL: $message"
    exit 1
}

# Each variable must be set. Those in files name files that must exist, one
# or several to a variable.
proc handoff_inputs {names {files {}}} {
    foreach name $names {
        if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
            handoff_fail "$name is not set"
        }
    }
    foreach name $files {
        foreach path $::env($name) {
            if {![file isfile $path]} {
                handoff_fail "$name: $path is missing"
            }
        }
    }
}

# Each view is written under work/ beside its place, and moved there only
# once its checks pass, so that make never takes a failed view as built.
proc handoff_work {path} {
    set work [file join [file dirname $path] work [file tail $path]]
    file mkdir [file dirname $work]
    file delete $work
    return $work
}

proc handoff_publish {work path} {
    if {![file isfile $work] || [file size $work] == 0} {
        handoff_fail "nothing was written for $path"
    }
    file rename -force $work $path
    puts "HANDOFF: $path"
}

# The kit's Liberty has timing groups on output pins, which the timer ignores
# after one warning each.
proc handoff_read_design {} {
    suppress_message STA 1212
    foreach library $::env(HANDOFF_LIBS) {
        read_liberty $library
    }
    read_db $::env(HANDOFF_ODB)
    if {[ord::get_db_block] eq "NULL"} {
        handoff_fail "$::env(HANDOFF_ODB) holds no design"
    }
}

# A database is routed once its signal nets carry wires
proc handoff_routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Called before the SDC is read. The port budgets of the SDC follow the
# tree's mean arrival once ::clock_tree_built is 1, so the hand-off must not
# claim a tree that the database does not have.
proc handoff_clock_mode {} {
    switch -- $::env(HANDOFF_CLOCKS) {
        propagated { set ::clock_tree_built 1 }
        ideal      { set ::clock_tree_built 0 }
        default    { handoff_fail "HANDOFF_CLOCKS is $::env(HANDOFF_CLOCKS), not propagated or ideal" }
    }
}

# Called after the SDC is read. A register clock pin on a clock port's own
# net means that no tree was built.
proc handoff_clock_check {} {
    set register_clocks {}
    foreach pin [all_registers -clock_pins] {
        dict set register_clocks [sta::sta_to_db_pin $pin] 1
    }
    set untreed 0
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$bterm getNet] getITerms] {
                if {[dict exists $register_clocks $iterm]} {
                    incr untreed
                }
            }
        }
    }
    if {$::clock_tree_built} {
        if {$untreed} {
            handoff_fail "$untreed register clock pins hang on a clock port, so the database has no clock tree"
        }
        set_propagated_clock [all_clocks]
    } else {
        puts "HANDOFF NOTE: ideal clocks, so the view holds no clock latency"
    }
}
