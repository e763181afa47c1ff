# ==============================================================================
# turned_buffer_macro.tcl : deliberate test bug, a buffer macro turned upright
# ==============================================================================

# Run in openroad with FAULT_ODB naming the database, which is rewritten. The
# west buffer macro of SIMD 1, mirrored so that its pins face the pair's
# channel, is turned to R0 in place.
read_db $::env(FAULT_ODB)

set turned NULL
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [$inst getOrient] eq "MY"
        && [regexp {simd_?1} [$inst getName]]} {
        set turned $inst
        break
    }
}
if {$turned eq "NULL"} {
    error "turned_buffer_macro: no mirrored buffer macro of SIMD 1"
}

# The macros are locked, so the lock is lifted for the turn and set again
set status [$turned getPlacementStatus]
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setPlacementStatus $status
write_db $::env(FAULT_ODB)
puts "turned_buffer_macro: [$turned getName] turned to [$turned getOrient]"
