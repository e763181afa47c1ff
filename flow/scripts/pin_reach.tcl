# ==============================================================================
# pin_reach.tcl : kept wire ends that can stop the router
# ==============================================================================

# The router takes a pin into a routing window when a kept wire ends on the
# pin inside the window (a wire end with no extension, or a via centred on
# the pin shape), and stops with DRT-1231 when no access point of this
# session lies in the same window. Window edges lie on gcell lines, and a
# line can part a kept wire end from every access point of its pin. The
# pins listed here have their nets cleared before the route session.

read_db $::env(PIN_REACH_IN)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Access points of this session
# ------------------------------------------------------------------------------

# Stored points are dropped first, so that every class index left in the
# database is one that this run wrote.
set stored {}
foreach point [$block getAccessPoints] {
    lappend stored [$point getId]
}
foreach id [lsort -integer -decreasing $stored] {
    odb::dbAccessPoint_destroy [odb::dbAccessPoint_getAccessPoint $block $id]
}
pin_access

# ------------------------------------------------------------------------------
# Pin shapes
# ------------------------------------------------------------------------------

# Pin shapes by layer, as placed
proc pin_shapes {inst mpin} {
    set orient [$inst getOrient]
    if {![dict exists $::master_shapes "$mpin $orient"]} {
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set shapes {}
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {[$layer getType] ne "ROUTING"} {
                continue
            }
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
            switch $orient {
                R0      { set rect [list $x1 $y1 $x2 $y2] }
                MX      { set rect [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] }
                MY      { set rect [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] }
                R180    { set rect [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] }
                default { error "pin reach check: orientation $orient of [$inst getName] not handled" }
            }
            lappend shapes [$layer getName] $rect
        }
        dict set ::master_shapes "$mpin $orient" $shapes
    }
    lassign [$inst getLocation] x y
    set placed {}
    foreach {layer rect} [dict get $::master_shapes "$mpin $orient"] {
        lassign $rect x1 y1 x2 y2
        lappend placed $layer [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
    return $placed
}

# ------------------------------------------------------------------------------
# Wire ends on pins
# ------------------------------------------------------------------------------

# Wire ends on pins of their own net
set master_shapes [dict create]
set contacts {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach {layer rect} [pin_shapes [$iterm getInst] $mpin] {
                lappend pins $layer $rect $iterm $mpin
            }
        }
    }
    if {![llength $pins]} {
        continue
    }

    # Wire ends and vias
    set ends {}
    $decoder begin [$net getWire]
    set layer ""
    set previous {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op <= $odb::dbWireDecoder_VWIRE} {
            set layer [[$decoder getLayer] getName]
            set previous {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            if {$op == $odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] x y
                set extension -1
            } else {
                lassign [$decoder getPoint_ext] x y extension
            }
            if {[llength $previous] && [lindex $previous 2] == 0} {
                lappend ends [list $layer {*}[lrange $previous 0 1]]
            }
            if {[llength $previous] && $extension == 0} {
                lappend ends [list $layer $x $y]
            }
            set previous [list $x $y $extension]
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set bottom [[$via getBottomLayer] getName]
            set top [[$via getTopLayer] getName]
            lappend ends [list $bottom {*}[lrange $previous 0 1]] [list $top {*}[lrange $previous 0 1]]
            set layer [expr {$layer eq $bottom ? $top : $bottom}]
        }
    }

    foreach end [lsort -unique $ends] {
        lassign $end layer x y
        foreach {pin_layer rect iterm mpin} $pins {
            lassign $rect x1 y1 x2 y2
            if {$pin_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                lappend contacts $iterm $mpin $x $y
            }
        }
    }
}
puts "pin reach check: [expr {[llength $contacts] / 4}] wire ends on pins"
if {![llength $contacts]} {
    error "pin reach check: no kept wire ends on a pin in $::env(PIN_REACH_IN)"
}

# ------------------------------------------------------------------------------
# Access points by master pin and class
# ------------------------------------------------------------------------------

# The database gives no class index on an access point, so each class of the
# masters concerned is cleared in turn, and the points that vanish are its.
set masters [dict create]
foreach {iterm mpin x y} $contacts {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set index [$inst getPinAccessIdx]
    if {![dict exists $masters $master] || [dict get $masters $master] < $index} {
        dict set masters $master $index
    }
}

set remaining [dict create]
foreach point [$block getAccessPoints] {
    dict set remaining [$point getId] [list [$point getMPin] [$point getPoint]]
}
set class_points [dict create]
for {set index 0} {$index <= [tcl::mathfunc::max -1 {*}[dict values $masters]]} {incr index} {
    dict for {master last} $masters {
        if {$index <= $last} {
            $master clearPinAccess $index
        }
    }
    set kept [dict create]
    foreach point [$block getAccessPoints] {
        dict set kept [$point getId] 1
    }
    dict for {id entry} $remaining {
        if {![dict exists $kept $id]} {
            lassign $entry mpin point
            dict lappend class_points "$mpin $index" $point
            dict unset remaining $id
        }
    }
}

# ------------------------------------------------------------------------------
# Routing windows
# ------------------------------------------------------------------------------

# Each pass cuts its windows on a different set of gcell lines, and stubborn
# tile windows can start on any line, so every line next to a wire end is
# taken as a possible window edge.
set die [$block getDieArea]
set grid [$block getGCellGrid]
set pitch_x [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set pitch_y [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
set last_x [lindex [$grid getGridX] end]
set last_y [lindex [$grid getGridY] end]
set first_pass {0 0 1 9 2 2 3 7 4 6 5 1 6 4}

set reported [dict create]
foreach {iterm mpin x y} $contacts {
    set inst [$iterm getInst]
    lassign [$inst getLocation] origin_x origin_y
    set class "$mpin [$inst getPinAccessIdx]"
    set points {}
    set on_point 0
    foreach point [expr {[dict exists $class_points $class] ? [dict get $class_points $class] : {}}] {
        set ap_x [expr {$origin_x + [lindex $point 0]}]
        set ap_y [expr {$origin_y + [lindex $point 1]}]
        set on_point [expr {$on_point || ($ap_x == $x && $ap_y == $y)}]
        lappend points $ap_x $ap_y
    }
    if {$on_point} {
        continue
    }

    # Nearest gcell lines
    set low_x [expr {min($x / $pitch_x * $pitch_x, $last_x)}]
    set high_x [expr {$x > $last_x ? [$die xMax] : ($x + $pitch_x - 1) / $pitch_x * $pitch_x}]
    set low_y [expr {min($y / $pitch_y * $pitch_y, $last_y)}]
    set high_y [expr {$y > $last_y ? [$die yMax] : ($y + $pitch_y - 1) / $pitch_y * $pitch_y}]
    foreach {edge_x side_x} [list $low_x 1 $high_x -1] {
        foreach {edge_y side_y} [list $low_y 1 $high_y -1] {
            set reached 0
            foreach {ap_x ap_y} $points {
                if {($ap_x - $edge_x) * $side_x >= 0 && ($ap_y - $edge_y) * $side_y >= 0} {
                    set reached 1
                    break
                }
            }
            if {$reached} {
                continue
            }
            # First 7-gcell pass with an edge on the parting line
            set parted_x [expr {[llength $points] > 0}]
            set parted_y [expr {[llength $points] > 0}]
            foreach {ap_x ap_y} $points {
                set parted_x [expr {$parted_x && ($ap_x - $edge_x) * $side_x < 0}]
                set parted_y [expr {$parted_y && ($ap_y - $edge_y) * $side_y < 0}]
            }
            set lines {}
            if {$parted_x || !$parted_y} {
                lappend lines [expr {($edge_x / $pitch_x) % 7}]
            }
            if {$parted_y || !$parted_x} {
                lappend lines [expr {($edge_y / $pitch_y) % 7}]
            }
            set pass [expr {[llength [lsort -unique $lines]] == 1 ? [dict get $first_pass [lindex $lines 0]] : 99}]
            set where [expr {$parted_x ? "x = $edge_x" : ($parted_y ? "y = $edge_y" : "x = $edge_x and y = $edge_y")}]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {![dict exists $reported $name] || [lindex [dict get $reported $name] 0] > $pass} {
                dict set reported $name [list $pass $x $y $where]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set out_file $::env(PIN_REACH_OUT)
set channel [open $out_file w]
dict for {name entry} $reported {
    lassign $entry pass x y where
    puts $channel $name
    puts "pin reach check: $name wire end ($x $y), access points past $where, first pass [expr {$pass == 99 ? "none" : $pass}]"
}
close $channel
puts "pin reach check: [dict size $reported] pins listed in $out_file"
