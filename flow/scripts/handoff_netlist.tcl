# ==============================================================================
# handoff_netlist.tcl : gate-level netlist without physical-only cells
# ==============================================================================

source [file join [file dirname [info script]] handoff_setup.tcl]
handoff_inputs {HANDOFF_ODB HANDOFF_NETLIST} {HANDOFF_ODB}

read_db $::env(HANDOFF_ODB)

# Tap, fill and decap cells have no signal pin and no place in a netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}

set netlist [handoff_work $::env(HANDOFF_NETLIST)]
write_verilog -remove_cells $physical $netlist

set channel [open $netlist]
set text [read $channel]
close $channel
set design [[ord::get_db_block] getName]
if {![regexp "(?n)^module $design\\M" $text]} {
    handoff_fail "$netlist has no module $design"
}
puts "HANDOFF: [llength $physical] physical-only masters left out"
handoff_publish $netlist $::env(HANDOFF_NETLIST)
