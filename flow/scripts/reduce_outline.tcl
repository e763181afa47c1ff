# ==============================================================================
# reduce_outline.tcl : reduced outline, south pins, power grid, placement
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(REDUCED_START_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set strip [expr {round($::env(REDUCED_STRIP) * $units)}]

proc um {value} {
    return [format %.3f [expr {double($value) / $::units}]]
}

# ------------------------------------------------------------------------------
# Row grid of the new south edge
# ------------------------------------------------------------------------------

# Every kept row stays at its base place and orientation, so the frame, the
# rails and the tracks above the edge do not move. The first kept row is the
# lowest base row that keeps the base margin between the rows and the die
# edge. The strip is not a whole number of rows, so that margin grows a little.
set edge_y  [expr {[$die yMin] + $strip}]
set margin  [expr {[$core yMin] - [$die yMin]}]
set core_y0 ""
foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$y >= $edge_y + $margin && ($core_y0 eq "" || $y < $core_y0)} {
        set core_y0 $y
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_shift  [expr {$core_y0 - [$core yMin]}]
puts "Outline: die edge [um [$die yMin]] -> [um $edge_y] um, first row [um [$core yMin]] -> [um $core_y0] um\
      ([expr {$row_shift / $row_height}] rows up, margin [um [expr {$core_y0 - $edge_y}]] um)"

# The new edge keeps the base edge's track phase on the horizontal pin layers,
# so that tracks made from the new corner, as a top level may make them, still
# pass through the kept M4 and M6 pins.
foreach layer_name {M4 M6} {
    set layer [$tech findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    lassign [$grid getGridPatternY 0] origin count step
    if {$strip % $step} {
        error "Outline: the strip of [um $strip] um is not a whole number of $layer_name tracks ([um $step] um)"
    }
}

# ------------------------------------------------------------------------------
# Fill and taps
# ------------------------------------------------------------------------------

# Fill and decap go and come back after routing. Taps of removed rows go, and
# every kept row keeps its own.
remove_fillers

set removed_taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [[$inst getBBox] yMin] < $core_y0} {
        odb::dbInst_destroy $inst
        incr removed_taps
    }
}
puts "Outline: $removed_taps taps of removed rows destroyed"

# ------------------------------------------------------------------------------
# Cells in the removed rows
# ------------------------------------------------------------------------------

set moved {}
foreach inst [$block getInsts] {
    if {[[$inst getBBox] yMin] >= $core_y0} {
        continue
    }
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        error "Outline: [$inst getName] is fixed in the removed strip"
    }
    lappend moved $inst
}

# ------------------------------------------------------------------------------
# Die, core and rows
# ------------------------------------------------------------------------------

set new_die [odb::Rect]
$new_die init [$die xMin] $edge_y [$die xMax] [$die yMax]
set new_core [odb::Rect]
$new_core init [$core xMin] $core_y0 [$core xMax] [$core yMax]
set base_core_y0 [$core yMin]
$block setDieArea $new_die
$block setCoreArea $new_core

set removed_rows 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] < $core_y0} {
        odb::dbRow_destroy $row
        incr removed_rows
    }
}
puts "Outline: $removed_rows rows removed, [llength [$block getRows]] kept"

# Tracks below the new edge go. The rest keep their base places.
foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    set patterns_x {}
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
        lappend patterns_x [$grid getGridPatternX $i]
    }
    set patterns_y {}
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
        lassign [$grid getGridPatternY $i] origin count step
        set skipped [expr {max(0, ($edge_y - $origin + $step - 1) / $step)}]
        lappend patterns_y [list [expr {$origin + $skipped * $step}] [expr {$count - $skipped}] $step]
    }
    odb::dbTrackGrid_destroy $grid
    set grid [odb::dbTrackGrid_create $block $layer]
    foreach pattern $patterns_x {
        $grid addGridPatternX {*}$pattern
    }
    foreach pattern $patterns_y {
        $grid addGridPatternY {*}$pattern
    }
}

# ------------------------------------------------------------------------------
# South pins
# ------------------------------------------------------------------------------

# Pins on the base south edge move up by exactly the strip, on their own
# layer and x. Any other pin below the new edge would be lost, so it stops
# the run.
set south_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] == [$die yMin]} {
                dict set south_pins [$bterm getName] $bterm
            } elseif {[$box yMin] < $edge_y} {
                error "Outline: pin [$bterm getName] lies in the strip but not on the south edge"
            }
        }
    }
}
dict for {name bterm} $south_pins {
    foreach bpin [$bterm getBPins] {
        set status [$bpin getPlacementStatus]
        set shapes {}
        foreach box [$bpin getBoxes] {
            lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            odb::dbBox_create $bpin $layer $x0 [expr {$y0 + $strip}] $x1 [expr {$y1 + $strip}]
        }
        $bpin setPlacementStatus $status
    }
}
puts "Outline: [dict size $south_pins] south pins moved up [um $strip] um"

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# The grid is built again from the base's own script on the new core. pdngen
# counts a horizontal strap's offset from the core's south edge, which moved
# up by a whole number of rows but not of strap pitches, so each horizontal
# offset is taken back by that move and the straps stay on their base rows.
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}

rename add_pdn_stripe base_add_pdn_stripe
proc add_pdn_stripe {args} {
    set layer  [lindex $args [expr {[lsearch -exact $args -layer] + 1}]]
    set offset [lsearch -exact $args -offset]
    set pitch  [lsearch -exact $args -pitch]
    if {$offset >= 0 && $pitch >= 0 && [lsearch -exact $args -followpins] < 0
        && [[$::tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
        set step  [lindex $args [expr {$pitch + 1}]]
        set moved [expr {double($::row_shift) / $::units}]
        set value [expr {fmod([lindex $args [expr {$offset + 1}]] - $moved, $step)}]
        if {$value < 0} {
            set value [expr {$value + $step}]
        }
        lset args [expr {$offset + 1}] [format %.4f $value]
    }
    base_add_pdn_stripe {*}$args
}
source $::env(PDN_TCL)
rename add_pdn_stripe {}
rename base_add_pdn_stripe add_pdn_stripe
pdngen

# ------------------------------------------------------------------------------
# Cells out of the removed rows
# ------------------------------------------------------------------------------

# Each cell of the removed rows moves up by the row shift and then to the
# nearest free site. Every other cell is locked, so it keeps its place.
foreach inst $moved {
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + $row_shift}]
    set moving($inst) 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists moving($inst)]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $::env(REDUCED_MAX_DISPLACEMENT)
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "Outline: [llength $moved] cells moved out of the removed rows"

# ------------------------------------------------------------------------------
# Wires to route again
# ------------------------------------------------------------------------------

# Nets of moved cells and south pins lose their wires, as does every net with
# a wire point below the new edge.
set reroute {}
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set reroute [$net getName] $net
        }
    }
}
dict for {name bterm} $south_pins {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        dict set reroute [$net getName] $net
    }
}

# The wire decoder gives code 4 for a point, 5 for a point with an extension
# and 12 at the end.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $reroute [$net getName]]} {
        continue
    }
    $decoder begin $wire
    while {[set code [$decoder next]] != 12} {
        if {($code == 4 || $code == 5) && [lindex [$decoder getPoint] 1] < $edge_y} {
            dict set reroute [$net getName] $net
            break
        }
    }
}
set wired 0
dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wired
    }
}
puts "Outline: $wired nets lose their wires"

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# The L core is the core box less the notch's placement blockage.
set notch_x 0
set notch_y 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0} {
        set notch_x [[$blockage getBBox] xMin]
        set notch_y [[$blockage getBBox] yMin]
    }
}
set core_area [expr {([um [$new_core dx]] * [um [$new_core dy]]) \
    - [um [expr {[$new_core xMax] - $notch_x}]] * [um [expr {[$new_core yMax] - $notch_y}]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isCore]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
puts [format "Outline: die %s x %s um, L core %.1f um2, cells and macros %.1f um2, utilization %.1f%%" \
    [um [$new_die dx]] [um [$new_die dy]] $core_area $cell_area [expr {100.0 * $cell_area / $core_area}]]

orfs_write_db $::env(RESULTS_DIR)/reduced_1_outline.odb
