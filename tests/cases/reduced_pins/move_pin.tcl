# ==============================================================================
# move_pin.tcl : deliberate test bug, a kept pin one track off
# ==============================================================================

# Run in openroad with FAULT_ODB naming the database, which is rewritten. The
# core_clk pin on the west edge moves one track of its layer north.
read_db $::env(FAULT_ODB)

set block [ord::get_db_block]
set bterm [$block findBTerm core_clk]
if {$bterm eq "NULL"} {
    error "move_pin: no port core_clk"
}

foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
    set shapes {}
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set track [lindex [[$block findTrackGrid $layer] getGridPatternY 0] 2]
        lappend shapes [list $layer [$box xMin] [expr {[$box yMin] + $track}] [$box xMax] [expr {[$box yMax] + $track}]]
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
        odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus $status
}
write_db $::env(FAULT_ODB)
puts "move_pin: core_clk moved one track north"
