# ==============================================================================
# pin_dump.tcl : signal pin shapes of a database as a table
# ==============================================================================

# Writes PIN_DUMP_TSV: the die box, then one line a pin shape with its layer,
# in database units.
read_db $::env(PIN_DUMP_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]

set lines {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set shapes 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend lines [join [list [$bterm getName] [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
            incr shapes
        }
    }
    if {!$shapes} {
        error "pin_dump: [$bterm getName] has no shape"
    }
}

file mkdir [file dirname $::env(PIN_DUMP_TSV)]
set channel [open $::env(PIN_DUMP_TSV) w]
puts $channel "# units\t[$block getDbUnitsPerMicron]"
puts $channel "# die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
puts $channel "pin\tlayer\tx0\ty0\tx1\ty1"
foreach line [lsort $lines] {
    puts $channel $line
}
close $channel
puts "pin_dump: [llength $lines] pin shapes of $::env(PIN_DUMP_ODB) in $::env(PIN_DUMP_TSV)"
