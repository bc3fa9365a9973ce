# Metal options of the REVISION register. Each bit is a tie-high, a tie-low
# and a buffer in one row, fixed in the north strip. The buffer's input is
# joined to one tie by a strap of Via1 and Metal2 that this script draws,
# not the router: the strap net is a special net from placement on, so the
# router leaves it alone, and a Metal2 blockage keeps other wires off both
# of the strap's possible paths. A metal-only change moves the strap to the
# other tie with draw_strap, on Via1 and Metal2 alone. The fill stays out of
# each group's box (strap_keep_outs), so that it is drawn alike for either
# strap.

set metal_option_pattern {^u_core\.u_config\.u_metal_([0-9]+)\.u_(high|buffer|low)$}

proc metal_option_groups {} {
    global metal_option_pattern
    set block [ord::get_db_block]
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[regexp $metal_option_pattern [$inst getName] -> bit role]} {
            dict set groups $bit $role $inst
        }
    }
    foreach bit [dict keys $groups] {
        if {[dict size [dict get $groups $bit]] != 3} {
            error "metal option $bit has [dict size [dict get $groups $bit]] of its three cells"
        }
    }
    return $groups
}

# the centre of a via on a cell's pin, in the placed cell, from the pin's
# offset within the cell
proc strap_point {inst dx dy} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] + round($dx * $dbu)}] [expr {[$box yMin] + round($dy * $dbu)}]]
}

# via centres on the tie outputs and the buffer input (cells placed upright),
# on the 5 nm manufacturing grid and with each via's Metal1 inside its pin
proc strap_points {group} {
    return [dict create \
        high [strap_point [dict get $group high] 1.44 2.54] \
        low [strap_point [dict get $group low] 1.44 0.86] \
        buffer [strap_point [dict get $group buffer] 0.48 2.095]]
}

# Metal2 rectangles of the strap from a tie to the buffer input: along the
# tie's via row to the buffer's via column, then along that column. Both
# paths stay west of the buffer's output pin, which the router must reach.
proc strap_rects {points tie} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set half [expr {round(0.1 * $dbu)}]
    lassign [dict get $points $tie] tx ty
    lassign [dict get $points buffer] bx by
    return [list \
        [list [expr {min($tx, $bx) - $half}] [expr {$ty - $half}] [expr {max($tx, $bx) + $half}] [expr {$ty + $half}]] \
        [list [expr {$bx - $half}] [expr {min($ty, $by) - $half}] [expr {$bx + $half}] [expr {max($ty, $by) + $half}]]]
}

# The strap of one bit, drawn on the net that the buffer input is on, as an
# ordinary wire of that net: from a Via1 on the tie's output along Metal2 to
# a Via1 on the buffer input. Both tie nets become ordinary nets here, and
# the other tie's net keeps no wire. The placement check fails a cell under
# a special Metal2 wire, and extraction reads ordinary wires only.
proc draw_strap {group} {
    set tech [[ord::get_db] getTech]
    set points [strap_points $group]
    set buffer_pin [[dict get $group buffer] findITerm A]
    set strap_net [$buffer_pin getNet]
    foreach tie {high low} {
        set pin [[dict get $group $tie] findITerm [expr {$tie eq "high" ? "L_HI" : "L_LO"}]]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            error "metal option tie [[dict get $group $tie] getName] has no net"
        }
        $net destroySWires
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearSpecial
        $net setDoNotTouch 1
        if {$net eq $strap_net} {
            set drawn $tie
        }
    }
    if {![info exists drawn]} {
        error "buffer [[dict get $group buffer] getName] is on neither tie"
    }
    lassign [dict get $points $drawn] tx ty
    lassign [dict get $points buffer] bx by
    set wire [odb::dbWire_create $strap_net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer Metal1] ROUTED
    $encoder addPoint $tx $ty
    $encoder addTechVia [$tech findVia Via1_YY]
    $encoder addPoint $bx $ty
    $encoder addPoint $bx $by
    $encoder addTechVia [$tech findVia Via1_XX]
    $encoder end
    return $drawn
}

# the box of a group with its two strap paths, grown by margin um
proc strap_box {group margin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set points [strap_points $group]
    set boxes [concat [strap_rects $points high] [strap_rects $points low]]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set grow [expr {round($margin * $dbu)}]
    return [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
}

# Fixed placement of the groups in one upright row of the north strip, and
# a Metal2 blockage over both strap paths of each. The tie nets are special
# from here on, so the router leaves them, and the straps are drawn once
# the layout is final (draw_straps).
proc place_metal_options {} {
    global metal_option_origin metal_option_pitch
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    lassign $metal_option_origin origin_x origin_y
    set target_y [expr {[$core yMin] + round($origin_y * $dbu)}]
    set row ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$candidate getOrient] eq "R0" && [$box yMin] >= $target_y && ($row eq "" || [$box yMin] < [[$row getBBox] yMin])} {
            set row $candidate
        }
    }
    if {$row eq ""} {
        error "no upright row at or above y $origin_y um for the metal options"
    }
    set site [[$row getSite] getWidth]
    set y [[$row getBBox] yMin]
    set tech [[ord::get_db] getTech]
    set metal2 [$tech findLayer Metal2]
    set groups [metal_option_groups]
    foreach bit [lsort -integer [dict keys $groups]] {
        set group [dict get $groups $bit]
        set x [expr {[$core xMin] + round(($origin_x + $bit * $metal_option_pitch) * $dbu)}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
        foreach role {high low buffer} {
            set inst [dict get $group $role]
            $inst setOrient R0
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
            incr x [[$inst getMaster] getWidth]
        }
        # the blockage leaves the buffer input's own span open, since the
        # placement check fails a cell whose pin a blockage covers whole
        set grow [expr {round(0.3 * $dbu)}]
        set buffer_y [[[dict get $group buffer] getBBox] yMin]
        set pin_y0 [expr {$buffer_y + round(1.93 * $dbu)}]
        set pin_y1 [expr {$buffer_y + round(2.26 * $dbu)}]
        foreach rect [concat [strap_rects [strap_points $group] high] [strap_rects [strap_points $group] low]] {
            lassign $rect x0 y0 x1 y1
            set x0 [expr {$x0 - $grow}]
            set y0 [expr {$y0 - $grow}]
            set x1 [expr {$x1 + $grow}]
            set y1 [expr {$y1 + $grow}]
            foreach {low high} [list $y0 [expr {min($y1, $pin_y0)}] [expr {max($y0, $pin_y1)}] $y1] {
                if {$high > $low} {
                    odb::dbObstruction_create $block $metal2 $x0 $low $x1 $high
                }
            }
        }
        foreach tie {high low} {
            set net [[[dict get $group $tie] findITerm [expr {$tie eq "high" ? "L_HI" : "L_LO"}]] getNet]
            $net setSpecial
            $net setDoNotTouch 1
        }
        set left [[[dict get $group high] getBBox] xMin]
        puts [format "metal options: bit %s at (%.2f, %.2f)" $bit [expr {$left / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    return [dict size $groups]
}

# fill keep-outs in um, one box a group, 2 um round its strap paths and
# widened to a 0.1 um grid, so that the fill cut at its edges stays on the
# 5 nm drawing grid
proc strap_keep_outs {} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set boxes {}
    dict for {bit group} [metal_option_groups] {
        lassign [strap_box $group 2.0] x0 y0 x1 y1
        lappend boxes [list [expr {floor($x0 / $dbu * 10) / 10.0}] [expr {floor($y0 / $dbu * 10) / 10.0}] \
            [expr {ceil($x1 / $dbu * 10) / 10.0}] [expr {ceil($y1 / $dbu * 10) / 10.0}]]
    }
    return $boxes
}

# The straps of every bit as the netlist has them, on the final layout. The
# Metal2 blockages go first: no router runs after this, and the router's
# checker takes a wire on a blockage for a short.
proc draw_straps {} {
    set block [ord::get_db_block]
    set removed 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "Metal2"} {
            continue
        }
        dict for {bit group} [metal_option_groups] {
            lassign [strap_box $group 1.0] x0 y0 x1 y1
            if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
                odb::dbObstruction_destroy $obstruction
                incr removed
                break
            }
        }
    }
    set drawn {}
    dict for {bit group} [metal_option_groups] {
        lappend drawn "$bit=[draw_strap $group]"
    }
    return $drawn
}
