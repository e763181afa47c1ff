# ==============================================================================
# handoff_liberty.tcl : timing model of one corner
# ==============================================================================

source [file join [file dirname [info script]] handoff_setup.tcl]
handoff_inputs {HANDOFF_ODB HANDOFF_LIBS HANDOFF_SPEF HANDOFF_SDC HANDOFF_CLOCKS HANDOFF_CORNER HANDOFF_LIBERTY} \
    {HANDOFF_ODB HANDOFF_LIBS HANDOFF_SPEF HANDOFF_SDC}

# One corner a session, because with several corners loaded the fast model
# takes the slow corner's clock-to-output and hides hold misses at the top.
handoff_read_design
read_spef $::env(HANDOFF_SPEF)

# write_timing_model counts the clock port's driving cell into every arc, so
# the SDC is read without its set_driving_cell commands.
set channel [open $::env(HANDOFF_SDC)]
set text    [string map [list "\\\n" " "] [read $channel]]
close $channel
set kept    {}
set dropped 0
foreach line [split $text \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
    } else {
        lappend kept $line
    }
}
set sdc [handoff_work [file rootname $::env(HANDOFF_LIBERTY)].sdc]
set channel [open $sdc w]
puts $channel [join $kept \n]
close $channel
puts "HANDOFF: $dropped set_driving_cell commands left out of [file tail $::env(HANDOFF_SDC)]"

handoff_clock_mode
read_sdc $sdc
handoff_clock_check

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

set design  [[ord::get_db_block] getName]
set library ${design}_$::env(HANDOFF_CORNER)
set model   [handoff_work $::env(HANDOFF_LIBERTY)]
write_timing_model -library_name $library -cell_name $design $model

# The model must hold its cell and a pin for every port of the block. It is
# checked as text, since the timer already holds a library of its name.
set channel [open $model]
set text [read $channel]
close $channel
if {![regexp "cell\\s*\\(\\s*\"?$design\"?\\s*\\)" $text]} {
    handoff_fail "$model has no cell $design"
}
set pins {}
foreach {match name} [regexp -all -inline {pin\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {
    dict set pins $name 1
}
set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $pins [$bterm getName]]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    handoff_fail "$model lacks [llength $missing] ports, such as [lrange $missing 0 4]"
}
handoff_publish $model $::env(HANDOFF_LIBERTY)
