# ==============================================================================
# check_shift_exceptions.tcl : shift-mode hold exceptions on scan flop D pins
# ==============================================================================

# Every pin that the shift SDC takes out of hold must be the D pin of a scan
# flop whose SE pin the scan_en port drives through buffers alone. In shift
# mode scan_en is 1, so such a flop captures SI and never D.

proc fail {message} {
    puts "SHIFT-EXCEPTIONS FAIL: $message"
    exit 1
}

foreach name {CHECK_SHIFT_ODB CHECK_SHIFT_PINS} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        fail "$name is not set or names no file"
    }
}
read_db $::env(CHECK_SHIFT_ODB)
source $::env(CHECK_SHIFT_PINS)
if {![info exists shift_functional_d_pins] || ![llength $shift_functional_d_pins]} {
    fail "$::env(CHECK_SHIFT_PINS) lists no pins"
}
set block [ord::get_db_block]

proc is_repeater {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1 && [string match BUF* [[$inst getMaster] getName]]}]
}

# The port that drives a net through buffers, or empty
proc driving_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            return ""
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

set checked 0
foreach name $shift_functional_d_pins {
    set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
    set pin_name [string range $name [expr {[string last / $name] + 1}] end]
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
        fail "$name: no instance $inst_name"
    }
    if {$pin_name ne "D"} {
        fail "$name is not a D pin"
    }
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} {
        fail "$name belongs to $master, not a scan flop"
    }
    set enable [$inst findITerm SE]
    if {$enable eq "NULL" || [driving_port [$enable getNet]] ne "scan_en"} {
        fail "$name: SE of $inst_name is not driven by scan_en"
    }
    incr checked
}
puts "SHIFT-EXCEPTIONS PASS: $checked D pins of scan flops whose SE scan_en drives"
