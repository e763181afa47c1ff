# ==============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==============================================================================

set failures 0
set checks   0

proc fail {message} {
    global failures
    puts "FLOORPLAN FAIL: $message"
    incr failures
}

proc judge {name detail problems} {
    global checks
    incr checks
    if {[llength $problems]} {
        foreach problem [lrange $problems 0 9] {
            fail "$name: $problem"
        }
        if {[llength $problems] > 10} {
            fail "$name: [expr {[llength $problems] - 10}] more"
        }
    } else {
        puts "FLOORPLAN PASS: $name, $detail"
    }
}

proc stop {message} {
    puts "FLOORPLAN FAIL: $message"
    puts "FLOORPLAN FAIL: check did not run to the end"
    exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {CHECK_ODB CHECK_FLOORPLAN_ODB CHECK_CONFIG} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        stop "input $name ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}]) is missing"
    }
}

set channel [open $::env(CHECK_CONFIG)]
set config  [read $channel]
close $channel

proc setting {name} {
    global config
    if {![regexp -line "^\\s*export\\s+$name\\s*:?=\\s*(\\S.*?)\\s*\$" $config -> value]} {
        stop "no setting $name in $::env(CHECK_CONFIG)"
    }
    return $value
}

set height_setting [setting OUTLINE_HEIGHT]
if {![string is double -strict $height_setting]} {
    stop "OUTLINE_HEIGHT ($height_setting) is not a number"
}

if {[catch {read_db $::env(CHECK_ODB)} message]} {
    stop "$::env(CHECK_ODB) does not read: $message"
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
if {$block eq "NULL"} {
    stop "$::env(CHECK_ODB) holds no design"
}
set units [$block getDbUnitsPerMicron]

proc um {value} {
    global units
    return [expr {double($value) / $units}]
}

proc dbu {value} {
    global units
    return [expr {round($value * $units)}]
}

# Overlap of two boxes given as {x0 y0 x1 y1}, edges touching not counted
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc rect {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc box_of {object} {
    return [rect [$object getBBox]]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set die     [$block getDieArea]
set width   [$die dx]
set height  [$die dy]
set notch   [list [dbu [expr {0.65 * [um $width]}]] [dbu [expr {0.60 * [um $height]}]] [$die xMax] [$die yMax]]
lassign $notch notch_x notch_y
set strip   [dbu [expr {0.08 * [um $height] + 5.0}]]
set core    [$block getCoreArea]

set problems {}
if {[$die xMin] != 0 || [$die yMin] != 0} {
    lappend problems "die does not start at the origin"
}
if {$height != [dbu $height_setting]} {
    lappend problems "die height [um $height] um differs from OUTLINE_HEIGHT $height_setting"
}
if {abs($width - 1.6 * $height) > 1} {
    lappend problems "width [um $width] um is not 1.6 times the height"
}
if {[dbu $height_setting] % [dbu 2.4]} {
    lappend problems "height $height_setting um is not a multiple of 2.4 um"
}
judge outline "[um $width] x [um $height] um, W:H 1.6" $problems

# ------------------------------------------------------------------------------
# Utilization of the L-shaped core, at the floorplan
# ------------------------------------------------------------------------------

# Cells are those of the netlist after the scan swap, tap and end cells left
# out, and macros count whole.
set floorplan_db [odb::dbDatabase_create]
if {[catch {odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_ODB)} message]} {
    stop "$::env(CHECK_FLOORPLAN_ODB) does not read: $message"
}
set floorplan_block [[$floorplan_db getChip] getBlock]

proc cell_areas {block} {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE"} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    return [list $cell_area $macro_area]
}

# The L core is the core less the notch and its margin, where no row runs
set margin   [dbu [setting OUTLINE_MARGIN]]
set cut_area [expr {[um [expr {[$core xMax] - $notch_x + $margin}]] * [um [expr {[$core yMax] - $notch_y + $margin}]]}]
set l_area   [expr {[um [$core dx]] * [um [$core dy]] - $cut_area}]

lassign [cell_areas $floorplan_block] cell_area macro_area
set start [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
set problems {}
if {$start < 40.0 || $start > 44.0} {
    lappend problems [format "%.1f%% at the floorplan, outside 42%% +- 2" $start]
}
judge utilization [format "%.1f%% at the floorplan (cells %.0f um2, macros %.0f um2, L core %.0f um2)" \
    $start $cell_area $macro_area $l_area] $problems

lassign [cell_areas $block] placed_cells
puts [format "FLOORPLAN NOTE: placed utilization %.1f%% (cells %.0f um2)" \
    [expr {100.0 * ($placed_cells + $macro_area) / $l_area}] $placed_cells]

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------

set problems {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [box_of $inst] $notch]} {
        lappend problems "instance [$inst getName] in the notch"
    }
}
foreach row [$block getRows] {
    if {[overlaps [box_of $row] $notch]} {
        lappend problems "row [$row getName] in the notch"
    }
}
set decoder [odb::dbWireDecoder]
set point_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps [rect $box] $notch]} {
                lappend problems "[$net getName] shape on [[$box getTechLayer] getName] in the notch"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        # The decoder returns its operations as numbers, and END_DECODE for
        # ever once the wire is read
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op in $point_ops} {
                lassign [$decoder getPoint] x y
                if {[overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $notch]} {
                    lappend problems "wire of [$net getName] in the notch"
                    break
                }
            }
        }
    }
}

# The notch carries a hard placement blockage and a routing blockage on every
# routing layer
set covered 0
foreach blockage [$block getBlockages] {
    set box [box_of $blockage]
    set density [$blockage getMaxDensity]
    if {![$blockage isSoft] && ($density == 0 || $density >= 100)
        && [lindex $box 0] <= $notch_x && [lindex $box 1] <= $notch_y
        && [lindex $box 2] >= [$die xMax] && [lindex $box 3] >= [$die yMax]} {
        set covered 1
    }
}
if {!$covered} {
    lappend problems "no hard placement blockage covers the notch"
}
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y
        && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} {
        lappend problems "no routing blockage on [$layer getName] over the notch"
    }
}
judge notch "[um [expr {[$die xMax] - $notch_x}]] x [um [expr {[$die yMax] - $notch_y}]] um, empty and blocked" $problems

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set simd_patterns {{simd_?(\d)} {bank_?(\d)} {\[(\d)\]}}

proc simd_index {inst} {
    global simd_patterns
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $simd_patterns {
        if {[regexp $pattern $name -> index]} {
            return $index
        }
    }
    return ""
}

set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_tracks  [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_y0      [lindex $m4_tracks 0]
set m4_step    [expr {[lindex $m4_tracks 1] - $m4_y0}]

set problems {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set buffers {}
set banks   {}
foreach inst $macros {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set box    [box_of $inst]
    lassign $box x0 y0 x1 y1
    set simd   [simd_index $inst]
    switch $master {
        fakeregfile_64x64  { dict lappend buffers $simd $inst }
        fakeregfile_128x64 { dict lappend banks $simd $inst }
        default            { lappend problems "$name is an unexpected macro $master" }
    }
    if {$simd eq "" || $simd > 3} {
        lappend problems "$name has no SIMD index in its name"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$die yMax]} {
        lappend problems "$name lies outside the core"
    }
    if {[overlaps $box [list [expr {$notch_x - [dbu 1.0]}] [expr {$notch_y - [dbu 1.0]}] [$die xMax] [$die yMax]]]} {
        lappend problems "$name reaches the notch"
    }
    if {$y0 < $strip} {
        lappend problems "$name lies [um [expr {$strip - $y0}]] um inside the south strip"
    }
    if {($x0 - [$core xMin]) % $site_width || ($y0 - [$core yMin]) % $row_height} {
        lappend problems "$name is off the placement grid"
    }
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        if {(($y0 + ([$pin yMin] + [$pin yMax]) / 2) - $m4_y0) % $m4_step} {
            lappend problems "$name has pins off the M4 tracks"
        }
        break
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $box [box_of $other]]} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
}

# A pair: the west macro mirrored (MY), the east one upright (R0), on one row,
# with the pin edges facing a channel between them
proc pair_problems {label west east} {
    set problems {}
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
        lappend problems "$label is [$west getOrient] [$east getOrient], not MY R0"
    }
    lassign [box_of $west] wx0 wy0 wx1
    lassign [box_of $east] ex0 ey0
    if {$wy0 != $ey0} {
        lappend problems "$label is not on one row"
    }
    if {$ex0 <= $wx1} {
        lappend problems "$label has no channel between its pin edges"
    }
    return $problems
}

proc by_x {a b} {
    return [expr {[lindex [box_of $a] 0] - [lindex [box_of $b] 0]}]
}

set previous_x -1
for {set k 0} {$k < 4} {incr k} {
    if {![dict exists $buffers $k] || [llength [dict get $buffers $k]] != 2} {
        lappend problems "SIMD $k has no pair of fakeregfile_64x64 buffers"
        continue
    }
    lassign [lsort -command by_x [dict get $buffers $k]] west east
    lappend problems {*}[pair_problems "buffer pair $k" $west $east]
    lassign [box_of $west] x0 y0 x1 y1
    if {$x0 <= $previous_x} {
        lappend problems "buffer pair $k is not east of pair [expr {$k - 1}]"
    }
    set previous_x $x0
    if {$y1 > [$core yMax] || [$core yMax] - $y1 >= [dbu 2.16] || [lindex [box_of $east] 2] > $notch_x} {
        lappend problems "buffer pair $k is not on the north edge of the north-west arm"
    }
}
for {set k 0} {$k < 4} {incr k} {
    if {![dict exists $banks $k] || [llength [dict get $banks $k]] != 1} {
        lappend problems "SIMD $k has no fakeregfile_128x64 bank"
    }
}
if {[dict size $banks] == 4 && [llength [concat {*}[dict values $banks]]] == 4} {
    lappend problems {*}[pair_problems "bank pair 0-1" [dict get $banks 0] [dict get $banks 1]]
    lappend problems {*}[pair_problems "bank pair 2-3" [dict get $banks 2] [dict get $banks 3]]
    set centre [expr {[$die xMax] / 2}]
    if {[lindex [box_of [dict get $banks 1]] 2] > $centre || [lindex [box_of [dict get $banks 2]] 0] < $centre} {
        lappend problems "the bank pairs do not stand either side of the centre"
    }
}
if {[llength $macros] != 12} {
    lappend problems "[llength $macros] macros, not 12"
}
judge macros "12 placed on grid and track, paired and mirrored, south strip clear" $problems

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set edges {
    south       {{simd*} {M5}}
    notch_floor {{scache_*} {M5}}
    notch_wall  {{fetch_*} {M4 M6}}
    east        {{vmem_* lds_* export_*} {M4 M6}}
    west        {{launch_* done_* ring_in_* ring_out_* core_clk ring_clk core_rst_n ring_rst_n
                  cache_rst_n test_mode scan_en scan_in* scan_out*} {M4 M6}}
}

proc pin_edge {box} {
    global die notch_x notch_y
    lassign $box x0 y0 x1 y1
    if {$y0 == 0} { return south }
    if {$x0 == 0} { return west }
    if {$x1 == [$die xMax] && $y1 <= $notch_y} { return east }
    if {$x1 == $notch_x && $y0 >= $notch_y} { return notch_wall }
    if {$y1 == $notch_y && $x0 >= $notch_x} { return notch_floor }
    return inside
}

set problems {}
set simd_x {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set expected ""
    dict for {edge rule} $edges {
        foreach pattern [lindex $rule 0] {
            if {[string match $pattern $name] && $expected eq ""} {
                set expected $edge
                set layers [lindex $rule 1]
            }
        }
    }
    if {$expected eq ""} {
        lappend problems "$name belongs to no edge group"
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend problems "$name is not placed"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set edge  [pin_edge [rect $box]]
            if {$layer ni {M4 M5 M6}} {
                lappend problems "$name is on $layer"
            } elseif {$layer ni $layers} {
                lappend problems "$name is on $layer, not [join $layers { or }]"
            }
            if {$edge ne $expected} {
                lappend problems "$name is on the $edge edge, not $expected"
            }
            if {$edge in {west east} && [$box yMin] < $strip} {
                lappend problems "$name lies in the south strip"
            }
            if {$edge eq "south" && [regexp {^simd(\d)_} $name -> simd]} {
                dict lappend simd_x $simd [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}

# SIMD groups run west to east, each at one pitch
set previous_x -1
for {set k 0} {$k < 4} {incr k} {
    if {![dict exists $simd_x $k]} {
        lappend problems "no pins of SIMD $k on the south edge"
        continue
    }
    set xs [lsort -integer [dict get $simd_x $k]]
    if {[lindex $xs 0] <= $previous_x} {
        lappend problems "SIMD $k pins are not east of SIMD [expr {$k - 1}]"
    }
    set previous_x [lindex $xs end]
    set pitches {}
    foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
        lappend pitches [expr {$b - $a}]
    }
    if {[llength [lsort -unique $pitches]] > 1} {
        lappend problems "SIMD $k pins are not at one pitch"
    }
}
judge pins "each group on its edge, M4 to M6 only, south strip clear, SIMD order and pitch" $problems

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# Signal wires lie on M1 to M7 and M8 and M9 carry power only. The router
# runs on M2 to M7, and reaches the cells' M1 pins with short M1 segments.
set problems {}
if {[setting MIN_ROUTING_LAYER] ne "M2" || [setting MAX_ROUTING_LAYER] ne "M7"} {
    lappend problems "config routes on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], not M2 to M7"
}
set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in $path_ops} {
            set layer [[$decoder getLayer] getName]
            if {$layer in {M8 M9}} {
                lappend problems "[$net getName] routes on $layer"
                break
            }
        }
    }
}
judge "routing layers" "router on M2 to M7, signal wires on M1 to M7 (M1 at the pins)" $problems

# ------------------------------------------------------------------------------
# Supply
# ------------------------------------------------------------------------------

set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}

# Each macro's M4 supply rails reach the grid through M4 to M5 vias that land
# on the rails themselves
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} {
        lappend problems "$name has no block pins"
        continue
    }
    set vias {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq "M4"} {
                lappend vias [rect $shape]
            }
        }
    }
    foreach inst $macros {
        set joined 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne $net} {
                continue
            }
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer pin
                if {[$layer getName] ne "M4"} {
                    continue
                }
                foreach via $vias {
                    if {[overlaps $via [rect $pin]]} {
                        set joined 1
                        break
                    }
                }
                if {$joined} {
                    break
                }
            }
        }
        if {!$joined} {
            lappend problems "$name does not reach the rails of [$inst getName]"
        }
    }
}
judge supply "every cell and macro on VDD and VSS" $problems

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

proc is_repeater {inst} {
    set inputs 0
    set output 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { incr output }
    }
    return [expr {[$inst findITerm CLK] eq "NULL" && $inputs == 1 && $output == 1}]
}

# The scan pin or port that a net reaches through repeaters and lockup latches
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found $iterm
            } elseif {[is_repeater $inst] || ([string match DLL* [[$inst getMaster] getName]] && $pin eq "D")} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc root_net {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            return $net
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return $net
}

set problems {}
set flops {}
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $master]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} {
        if {[string match *reset*sync* [$inst getName]]} {
            lappend kept $inst
        } else {
            lappend problems "[$inst getName] is a $master, not a scan flop"
        }
    }
}

set enable [$block findBTerm scan_en]
set enable_net [expr {$enable eq "NULL" ? "NULL" : [$enable getNet]}]
foreach flop $flops {
    set se [[$flop findITerm SE] getNet]
    if {$se eq "NULL" || [root_net $se] ne $enable_net} {
        lappend problems "[$flop getName]/SE is not on scan_en"
    }
}

set lengths {}
set chained {}
for {set k 0} {$k < 8} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend problems "scan_in\[$k\] is missing or open"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend problems "chain $k splits or stops after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
            break
        }
        set load [lindex $loads 0]
        if {[string match scan_out* [$load getName]]} {
            if {[$load getName] ne "scan_out\[$k\]"} {
                lappend problems "chain $k ends on [$load getName]"
            }
            break
        }
        set last [$load getInst]
        if {[dict exists $chained $last]} {
            lappend problems "chain $k passes [$last getName] twice"
            break
        }
        dict set chained $last $k
        incr length
        set net [[$last findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend problems "chain $k stops at the open output of [$last getName]"
            break
        }
    }
    lappend lengths $length

    # A register whose output feeds only the next one's D, such as a
    # synchronizer's first stage, is never the last of a chain
    if {$last ne ""} {
        set loads {}
        foreach iterm [[[$last findITerm QN] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
            lappend problems "chain $k ends on [$last getName], which feeds only [[[lindex $loads 0] getInst] getName]"
        }
    }
}
foreach flop $flops {
    if {![dict exists $chained $flop]} {
        lappend problems "[$flop getName] is in no chain"
    }
}
if {[llength $lengths] == 8} {
    set mean [expr {[tcl::mathop::+ {*}$lengths] / 8.0}]
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$mean == 0 || $spread > 0.01 * $mean} {
        lappend problems "chain lengths $lengths differ by more than 1%"
    }
}
judge scan "[llength $flops] scan flops in 8 chains ([join $lengths { }]),\
    [llength $kept] reset synchronizer flops kept" $problems

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "check_floorplan: $checks checks, $failures failures"
exit [expr {$failures ? 1 : 0}]
