# ==============================================================================
# liberty_without_power.tcl : copy of a macro Liberty without power groups
# ==============================================================================

proc fail {message} {
    puts "LIBERTY FAIL: $message"
    exit 1
}

foreach name {LIBERTY_IN LIBERTY_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file isfile $::env(LIBERTY_IN)]} {
    fail "$::env(LIBERTY_IN) is missing"
}
set channel [open $::env(LIBERTY_IN)]
set text [read $channel]
close $channel

# ------------------------------------------------------------------------------
# Power groups and attributes
# ------------------------------------------------------------------------------

# Each internal_power or leakage_power group is cut from the start of its
# line to its closing brace, counted through nested groups.
set groups 0
while {[regexp -indices -line {^[ \t]*(internal_power|leakage_power)\s*\([^)]*\)\s*\{} $text start]} {
    set first [lindex $start 0]
    set depth 0
    set last  -1
    for {set index [lindex $start 1]} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    set last $index
                    break
                }
            }
        }
    }
    if {$last < 0} {
        fail "a power group at character $first of $::env(LIBERTY_IN) is not closed"
    }
    if {[string index $text [expr {$last + 1}]] eq "\n"} {
        incr last
    }
    set text [string replace $text $first $last]
    incr groups
}
set attributes [regsub -all -line {^[ \t]*cell_leakage_power\s*:[^;]*;[ \t]*\n?} $text {} text]

if {$groups == 0} {
    fail "$::env(LIBERTY_IN) has no power group to remove"
}
if {[regexp {\m(internal_power|leakage_power|cell_leakage_power)\M} $text word]} {
    fail "$word is left in the copy of $::env(LIBERTY_IN)"
}

file mkdir [file dirname $::env(LIBERTY_OUT)]
set work $::env(LIBERTY_OUT).new
set channel [open $work w]
puts -nonewline $channel $text
close $channel

# ------------------------------------------------------------------------------
# Read back
# ------------------------------------------------------------------------------

# The copy must read as Liberty and keep the cell of the original
if {[catch {read_liberty $work} message]} {
    fail "the copy of $::env(LIBERTY_IN) does not read: $message"
}
set cell [file rootname [file tail $::env(LIBERTY_IN)]]
if {![llength [get_lib_cells -quiet */$cell]]} {
    fail "the copy of $::env(LIBERTY_IN) has no cell $cell"
}
file rename -force $work $::env(LIBERTY_OUT)
puts "LIBERTY: $::env(LIBERTY_OUT), $groups power groups and $attributes leakage attributes removed"
