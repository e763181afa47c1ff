# ==============================================================================
# handoff_lef.tcl : LEF abstract with the L outline
# ==============================================================================

source [file join [file dirname [info script]] handoff_setup.tcl]
handoff_inputs {HANDOFF_ODB HANDOFF_LEF} {HANDOFF_ODB}

read_db $::env(HANDOFF_ODB)
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set design [$block getName]
set units  [$block getDbUnitsPerMicron]
set die    [$block getDieArea]

proc um {value} {
    global units
    return [expr {double($value) / $units}]
}

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------

# The notch is the box that the routing blockages cover on every routing
# layer, at the north-east corner of the die.
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
    }
}
set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        dict lappend covered [list [$box xMin] [$box yMin]] [[$box getTechLayer] getName]
    }
}
set notch {}
dict for {corner names} $covered {
    if {[llength [lsort -unique $names]] >= [llength $layers]} {
        set notch $corner
    }
}
if {$notch eq ""} {
    handoff_fail "no routing blockage covers a north-east notch on every routing layer"
}
lassign $notch notch_x notch_y
set left   [um [$die xMin]]
set bottom [um [$die yMin]]
set right  [um [$die xMax]]
set top    [um [$die yMax]]
set cut_x  [um $notch_x]
set cut_y  [um $notch_y]

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# write_abstract_lef covers each occupied layer with one rectangle of the
# whole die. Each is replaced by the two rectangles of the L, so the notch is
# left free for the shared caches of the level above.
#
# The reduced outline keeps the base's coordinates, so its die starts at
# y = 12.672 um. write_abstract_lef then gives the die's upper corner as the
# size and no origin. The abstract keeps the die's coordinates for its
# geometry and the GDS, gives the die's own width and height as its size and
# an origin at the die's lower-left corner, so that a placement point is the
# die's lower-left corner, as for the base outline.
set abstract [handoff_work $::env(HANDOFF_LEF)]
set work     $abstract.whole
write_abstract_lef -bloat_occupied_layers $work

set channel [open $work]
set lines [split [read $channel] \n]
close $channel

set width  [format %g [expr {$right - $left}]]
set height [format %g [expr {$top - $bottom}]]
set kept   {}
set inside 0
set cut    0
set sized  0
foreach line $lines {
    if {[regexp {^(\s*)SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> indent size_x size_y]} {
        if {$size_x != $right || $size_y != $top} {
            handoff_fail "the abstract's size $size_x by $size_y is not the die's upper corner $right $top"
        }
        if {$left != 0 || $bottom != 0} {
            lappend kept "${indent}ORIGIN [format %g [expr {0.0 - $left + 0.0}]] [format %g [expr {0.0 - $bottom + 0.0}]] ;"
        }
        lappend kept "${indent}SIZE $width BY $height ;"
        incr sized
        continue
    } elseif {[regexp {^\s*ORIGIN\M} $line]} {
        handoff_fail "the abstract already has an origin: $line"
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
        set inside 0
    } elseif {$inside && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        if {$x0 != $left || $y0 != $bottom || $x1 != $right || $y1 != $top} {
            handoff_fail "the abstract has an obstruction ($x0 $y0 $x1 $y1) other than the whole die"
        }
        lappend kept "${indent}RECT  $left $bottom $right $cut_y ;" "${indent}RECT  $left $cut_y $cut_x $top ;"
        incr cut
        continue
    } elseif {$inside && [regexp {^\s*(POLYGON|PATH)\M} $line]} {
        handoff_fail "the abstract has an obstruction other than the whole die: $line"
    }
    lappend kept $line
}
if {$cut == 0} {
    handoff_fail "the abstract has no obstruction to cut to the L"
}
if {$sized != 1} {
    handoff_fail "the abstract has $sized SIZE statements, not one"
}

set channel [open $abstract w]
puts -nonewline $channel [join $kept \n]
close $channel

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# The abstract, read back, must give the die's width and height as its size,
# the die's lower-left corner as its origin, an L of obstructions on every
# routing layer, and no pin or obstruction in the notch.
read_lef $abstract
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    handoff_fail "$abstract does not read back as a macro $design"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    handoff_fail "$abstract has a size other than the die's: [um [$master getWidth]] by [um [$master getHeight]] um"
}
lassign [$master getOrigin] origin_x origin_y
if {$origin_x != -[$die xMin] || $origin_y != -[$die yMin]} {
    handoff_fail "$abstract has its origin at [um $origin_x] [um $origin_y], not at the die's lower-left corner"
}

proc in_notch {box} {
    global notch_x notch_y
    return [expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y}]
}

set problems {}
set obstructed {}
foreach box [$master getObstructions] {
    if {[in_notch $box]} {
        lappend problems "obstruction on [[$box getTechLayer] getName] in the notch"
    }
    dict incr obstructed [[$box getTechLayer] getName]
}
foreach name $layers {
    if {![dict exists $obstructed $name]} {
        lappend problems "no obstruction on $name"
    }
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[in_notch $box]} {
                lappend problems "pin [$mterm getName] in the notch"
            }
        }
    }
}
if {[llength $problems]} {
    handoff_fail "$abstract: [join [lrange $problems 0 9] {; }]"
}
puts "HANDOFF: size $width by $height um, origin at $left $bottom; $cut layers cut to the L, notch $cut_x $cut_y to $right $top um left free"
handoff_publish $abstract $::env(HANDOFF_LEF)
