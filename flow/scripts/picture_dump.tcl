# ==============================================================================
# picture_dump.tcl : boxes of a database for the layout picture
# ==============================================================================

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

proc write_box {out kind box} {
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Outline and rows
write_box $out die [$block getDieArea]
foreach row [$block getRows] {
    write_box $out row [$row getBBox]
}

# Instances
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        write_box $out macro [$inst getBBox]
    } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    } elseif {[string match TAP* [$master getName]]} {
        write_box $out tap [$inst getBBox]
    } elseif {[string match ICG* [$master getName]] || [regexp {^(clkbuf|clkload|delaybuf|cts_slew|ring_shift)} $name]} {
        write_box $out clock [$inst getBBox]
    } elseif {[string match hold* $name]} {
        write_box $out hold [$inst getBBox]
    } else {
        write_box $out cell [$inst getBBox]
    }
}

# Blockages, hard and partial
foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    set kind [expr {$density > 0 && $density < 100 ? "partial" : "blockage"}]
    write_box $out $kind [$blockage getBBox]
}

# Pins by layer
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            write_box $out "pin_[[$box getTechLayer] getName]" $box
        }
    }
}

close $out
