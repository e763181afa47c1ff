# ==============================================================================
# handoff_sdc.tcl : constraints of one mode as the timer holds them
# ==============================================================================

source [file join [file dirname [info script]] handoff_setup.tcl]
handoff_inputs {HANDOFF_ODB HANDOFF_LIBS HANDOFF_SPEF HANDOFF_SDC HANDOFF_CLOCKS HANDOFF_OUT_SDC} \
    {HANDOFF_ODB HANDOFF_LIBS HANDOFF_SPEF HANDOFF_SDC}

# The reference pins of the port budgets are chosen on this corner's tree
handoff_read_design
read_spef $::env(HANDOFF_SPEF)

handoff_clock_mode
read_sdc $::env(HANDOFF_SDC)
handoff_clock_check

set sdc [handoff_work $::env(HANDOFF_OUT_SDC)]
write_sdc -no_timestamp $sdc

set channel [open $sdc]
set text [read $channel]
close $channel
if {![regexp {(?n)^create_clock\s} $text]} {
    handoff_fail "$sdc defines no clock"
}
handoff_publish $sdc $::env(HANDOFF_OUT_SDC)
