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
# SGPR banks
# ------------------------------------------------------------------------------

# The banks stand 19.44 um above the base edge, clear of the strip, and the
# strip leaves 5.67 um of rows below them. Placed there again, the strip's
# cells packed those rows to about twice their base density and the routes
# below the banks came out at twice their length, on M2 and M3 (runs/R17).
# So every macro within REDUCED_BANK_GAP um of the new edge moves up by
# REDUCED_BANK_SHIFT um, a whole number of rows and of M4 tracks, so that
# the macro stays on the row grid and its M4 pins on track. The rows are cut
# again around the macros' new places, the cells in the way move with the
# strip's, and the macros' nets are routed again.
set bank_shift [expr {round($::env(REDUCED_BANK_SHIFT) * $units)}]
set banks {}
set bank_nets {}
if {$bank_shift > 0} {
    set m4_step [lindex [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] 2]
    if {$bank_shift % $row_height || $bank_shift % $m4_step} {
        error "Outline: a macro shift of [um $bank_shift] um is not a whole number of rows and M4 tracks"
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] - $edge_y <= round($::env(REDUCED_BANK_GAP) * $units)} {
            lappend banks $inst
        }
    }
    set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $units)}]
    set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $units)}]
    set row_y0 ""
    set row_y1 ""
    foreach inst $banks {
        set box [$inst getBBox]
        set y0 [expr {[$box yMin] - $halo_y}]
        set y1 [expr {[$box yMax] + $bank_shift + $halo_y}]
        set row_y0 [expr {$row_y0 eq "" ? $y0 : min($row_y0, $y0)}]
        set row_y1 [expr {$row_y1 eq "" ? $y1 : max($row_y1, $y1)}]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y + $bank_shift}]
        $inst setPlacementStatus $status
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set bank_nets [$net getName] $net
            }
        }
    }

    # Rows between the lowest old and the highest new macro edge, halos
    # included, are made again: at each height, the span of its segments
    # less every macro there with its halo.
    set blocked {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend blocked [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                                 [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
        }
    }
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $row_y0 || [$box yMin] >= $row_y1} {
            continue
        }
        lassign [$row getOrigin] x y
        dict lappend segments $y [list [$box xMin] [$box xMax] [$row getSite] [$row getOrient] [$row getName]]
        odb::dbRow_destroy $row
    }
    set made 0
    dict for {y list} $segments {
        set x0 [tcl::mathfunc::min {*}[lmap seg $list {lindex $seg 0}]]
        set x1 [tcl::mathfunc::max {*}[lmap seg $list {lindex $seg 1}]]
        lassign [lindex $list 0] - - site orient name
        set step [$site getWidth]
        set cuts {}
        foreach box $blocked {
            lassign $box bx0 by0 bx1 by1
            if {$by1 > $y && $by0 < $y + [$site getHeight] && $bx1 > $x0 && $bx0 < $x1} {
                lappend cuts [list $bx0 $bx1]
            }
        }
        set from $x0
        set part 0
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut bx0 bx1
            set sites [expr {($bx0 - $from) / $step}]
            if {$sites > 0} {
                odb::dbRow_create $block ${name}_r$part $site $from $y $orient HORIZONTAL $sites $step
                incr part
                incr made
            }
            set from [expr {max($from, $x0 + (($bx1 - $x0 + $step - 1) / $step) * $step)}]
        }
        set sites [expr {($x1 - $from) / $step}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_r$part $site $from $y $orient HORIZONTAL $sites $step
            incr made
        }
    }

    # Cells and taps in the macros' new places, halos included: cells move
    # with the strip's, taps go
    set in_way 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach bank $banks {
            set bank_box [$bank getBBox]
            if {[$box xMax] > [$bank_box xMin] - $halo_x && [$box xMin] < [$bank_box xMax] + $halo_x
                && [$box yMax] > [$bank_box yMin] - $halo_y && [$box yMin] < [$bank_box yMax] + $halo_y} {
                if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
                    odb::dbInst_destroy $inst
                } else {
                    set in_way_cell($inst) 1
                    incr in_way
                }
                break
            }
        }
    }
    puts "Outline: [llength $banks] macros up [um $bank_shift] um, [dict size $segments] row heights made again\
          in $made segments, $in_way cells in their way"
}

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

# Moved up by the row shift and then only to the nearest free site, as in
# R17, the strip's cells packed the rows below the SGPR banks to about twice
# their base density, and the routes there came out at twice their length,
# on M2 and M3 (runs/R17). So the whole south band, up to
# REDUCED_COMPRESS_TOP um in the base frame, is pressed into the kept rows
# below that height, and the legalizer then moves each cell only as far as
# the next free site. Every cell keeps its x and its order from south to
# north, so the base placement, its clock tree and the SIMD packet registers
# along the south pins keep their arrangement at about 0.7 of their base
# height. With REDUCED_COMPRESS_TOP at 0 the strip's cells alone move up by
# the row shift, as in R17.
if {$::env(REDUCED_COMPRESS_TOP) > 0} {
    # The south band up to REDUCED_COMPRESS_TOP um is pressed into the kept
    # rows below that height: each cell keeps its x and its place in the
    # band's order from south to north, at the band's new scale. Below a
    # moved macro the band runs from the first row to the macro's halo.
    set compress_top [expr {round($::env(REDUCED_COMPRESS_TOP) * $units)}]
    set columns {}
    foreach bank $banks {
        set box [$bank getBBox]
        lappend columns [list [expr {[$box xMin] - $halo_x}] [expr {[$box xMax] + $halo_x}] \
                             [expr {[$box yMin] - $bank_shift - $halo_y}] [expr {[$box yMin] - $halo_y}]]
    }
    set pressed 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst isFixed] || [[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
            || [$box yMin] >= $compress_top} {
            continue
        }
        set top_old $compress_top
        set top_new $compress_top
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach column $columns {
            lassign $column x0 x1 old_bottom new_bottom
            if {$centre_x >= $x0 && $centre_x <= $x1 && [$box yMin] < $old_bottom} {
                set top_old $old_bottom
                set top_new $new_bottom
                break
            }
        }
        lassign [$inst getLocation] x y
        set scale [expr {double($top_new - [$box getDY] - $core_y0) / ($top_old - [$box getDY] - $base_core_y0)}]
        set y_new [expr {$core_y0 + round(($y - $base_core_y0) * $scale)}]
        $inst setLocation $x [expr {min($y_new, $top_new - [$box getDY])}]
        set moving($inst) 1
        incr pressed
    }
    puts "Outline: $pressed cells of the band below [um $compress_top] um pressed into the kept rows"
} else {
    foreach inst $moved {
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y + $row_shift}]
        set moving($inst) 1
    }
}
foreach inst [array names in_way_cell] {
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
set strip_cells [llength $moved]
set moved [array names moving]
puts "Outline: [llength $moved] cells moved, $strip_cells of them out of the removed rows"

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
dict for {name net} $bank_nets {
    dict set reroute $name $net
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
