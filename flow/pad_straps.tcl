# Each core supply pad gets a wide strap from its own supply pin to its net's ring, and a supply
# port over the pad. The pads' inner buses are not part of the grid that the drop analysis sees, so
# without these straps the ring would be fed only through narrow joints at the fillers.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set via_rule [$tech findViaGenerateRule viaTop2Array]

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc intersection {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set box [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
    lassign $box x0 y0 x1 y1
    if {$x0 >= $x1 || $y0 >= $y1} {
        return {}
    }
    return $box
}

# a box given in the pad's own frame: along its edge, and in depth from the bond edge inwards
proc pad_box {pad side along0 along1 depth0 depth1} {
    lassign [box_list [$pad getBBox]] x0 y0 x1 y1
    switch $side {
        west {return [list [expr {$x0 + $depth0}] [expr {$y0 + $along0}] [expr {$x0 + $depth1}] [expr {$y0 + $along1}]]}
        east {return [list [expr {$x1 - $depth1}] [expr {$y0 + $along0}] [expr {$x1 - $depth0}] [expr {$y0 + $along1}]]}
        south {return [list [expr {$x0 + $along0}] [expr {$y0 + $depth0}] [expr {$x0 + $along1}] [expr {$y0 + $depth1}]]}
        north {return [list [expr {$x0 + $along0}] [expr {$y1 - $depth1}] [expr {$x0 + $along1}] [expr {$y1 - $depth0}]]}
    }
}

proc via_array {swire box} {
    global via_rule block tech dbu
    lassign $box x0 y0 x1 y1

    # The grid's own TopVia2 arrays where its straps meet the ring inside
    # this box would sit off this array's cut pitch (cut short and cut
    # spacing), so they give way to it.
    foreach other_wire [[$swire getNet] getSWires] {
        foreach sbox [$other_wire getWires] {
            if {![$sbox isVia] || [$sbox xMax] <= $x0 || [$sbox xMin] >= $x1 ||
                    [$sbox yMax] <= $y0 || [$sbox yMin] >= $y1} {
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            if {[[$via getTopLayer] getName] eq "TopMetal2"} {
                odb::dbSBox_destroy $sbox
            }
        }
    }
    set cut [expr {round(0.9 * $dbu)}]
    set space [expr {round(1.06 * $dbu)}]
    set enclosure [expr {round(0.5 * $dbu)}]
    set columns [expr {($x1 - $x0 - 2 * $enclosure - $cut) / ($cut + $space) + 1}]
    set rows [expr {($y1 - $y0 - 2 * $enclosure - $cut) / ($cut + $space) + 1}]
    if {$columns < 1 || $rows < 1} {
        return
    }
    set name "pad_strap_via_${columns}x${rows}"
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $name]
        $via setViaGenerateRule $via_rule
        set params [odb::dbViaParams]
        $params setBottomLayer [$tech findLayer TopMetal1]
        $params setCutLayer [$tech findLayer TopVia2]
        $params setTopLayer [$tech findLayer TopMetal2]
        $params setXCutSize $cut
        $params setYCutSize $cut
        $params setXCutSpacing $space
        $params setYCutSpacing $space
        $params setXBottomEnclosure $enclosure
        $params setYBottomEnclosure $enclosure
        $params setXTopEnclosure $enclosure
        $params setYTopEnclosure $enclosure
        $params setNumCutCols $columns
        $params setNumCutRows $rows
        $via setViaParams $params
    }
    odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

# shapes of a net on one layer, rings marked
proc net_shapes {net layer} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer} {
                lappend shapes [list [box_list $sbox] [$sbox getWireShapeType]]
            }
        }
    }
    return $shapes
}

# the ring segment of a net that runs along one side
proc ring_segment {net side} {
    set best {}
    foreach layer {TopMetal1 TopMetal2} {
        foreach shape [net_shapes $net $layer] {
            lassign $shape box type
            if {$type ne "RING"} {
                continue
            }
            lassign $box x0 y0 x1 y1
            set vertical [expr {($y1 - $y0) > ($x1 - $x0)}]
            if {$vertical != ($side in {west east})} {
                continue
            }
            set key [dict get {west 0 south 1 east 2 north 3} $side]
            set value [lindex $box $key]
            if {$best eq "" || ($side in {west south} && $value < $best_value) ||
                    ($side in {east north} && $value > $best_value)} {
                set best [list $box $layer]
                set best_value $value
            }
        }
    }
    return $best
}

# the widest stretch of [low, high] that keeps clear of the blocked intervals
proc free_stretch {low high blocked} {
    set best {}
    set start $low
    foreach interval [lsort -integer -index 0 $blocked] {
        lassign $interval b0 b1
        if {$b0 > $start && ($best eq "" || $b0 - $start > [lindex $best 1] - [lindex $best 0])} {
            set best [list $start [expr {min($b0, $high)}]]
        }
        set start [expr {max($start, $b1)}]
    }
    if {$high > $start && ($best eq "" || $high - $start > [lindex $best 1] - [lindex $best 0])} {
        set best [list $start $high]
    }
    return $best
}

set clearance [expr {round(5.0 * $dbu)}]
set finger_max [expr {round(25.0 * $dbu)}]
set finger_gap [expr {round(6.0 * $dbu)}]
set bond_edge [expr {round(3.0 * $dbu)}]
set supply_ports [dict create]
set supply_pads [dict create]
foreach pad [$block getInsts] {
    if {![regexp {^u_pad_(vdd|vss)_([nesw])[0-9]+$} [$pad getName] -> kind side_letter]} {
        continue
    }
    set side [dict get {n north e east s south w west} $side_letter]
    set net_name [string toupper $kind]
    set net [$block findNet $net_name]
    set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]

    # the pad's own supply pin: its inner bus, or a TopMetal2 plate where the cell has one
    set pin {}
    foreach mpin [[[$pad getMaster] findMTerm $kind] getMPins] {
        foreach geometry [$mpin getGeometry] {
            set layer [[$geometry getTechLayer] getName]
            set box [box_list $geometry]
            if {[lindex $box 1] < $bond_edge || $layer ni {TopMetal1 TopMetal2}} {
                continue
            }
            if {$pin eq "" || $layer eq "TopMetal2" ||
                    ([lindex $pin 1] eq "TopMetal1" && [lindex $box 1] > [lindex $pin 0 1])} {
                set pin [list $box $layer]
            }
        }
    }
    lassign $pin pin_box pin_layer
    lassign $pin_box along0 depth0 along1 depth1
    set inset [expr {round(7.5 * $dbu)}]
    set along0 [expr {max($along0, $inset)}]
    set along1 [expr {min($along1, [[$pad getMaster] getWidth] - $inset)}]

    # the strap runs on the layer on which it crosses no ring of the other net
    lassign [ring_segment $net $side] ring_box ring_layer
    lassign [ring_segment $other $side] other_ring_box other_ring_layer
    set ring_far [expr {$side in {west east} ? ($side eq "west" ? [lindex $ring_box 2] : [lindex $ring_box 0]) :
        ($side eq "south" ? [lindex $ring_box 3] : [lindex $ring_box 1])}]
    set corridor [pad_box $pad $side $along0 $along1 $depth0 $depth0]
    switch $side {
        west {lset corridor 2 $ring_far}
        east {lset corridor 0 $ring_far}
        south {lset corridor 3 $ring_far}
        north {lset corridor 1 $ring_far}
    }
    set layer $pin_layer
    if {$other_ring_layer eq $layer && [intersection $corridor $other_ring_box] ne ""} {
        set layer [expr {$layer eq "TopMetal2" ? "TopMetal1" : "TopMetal2"}]
    }
    if {$other_ring_layer eq $layer && [intersection $corridor $other_ring_box] ne ""} {
        error "pad straps: [$pad getName] cannot reach its ring past the $other_ring_layer ring of [$other getName]"
    }

    # keep clear of the other net's straps on that layer
    set along_axis [expr {$side in {west east} ? 1 : 0}]
    set blocked {}
    set reach $corridor
    lset reach $along_axis [expr {[lindex $corridor $along_axis] - $clearance}]
    lset reach [expr {$along_axis + 2}] [expr {[lindex $corridor [expr {$along_axis + 2}]] + $clearance}]
    foreach shape [net_shapes $other $layer] {
        set box [lindex $shape 0]
        if {[intersection $reach $box] ne ""} {
            lappend blocked [list [expr {[lindex $box $along_axis] - $clearance}] \
                [expr {[lindex $box [expr {$along_axis + 2}]] + $clearance}]]
        }
    }
    set stretch [free_stretch [lindex $corridor $along_axis] [lindex $corridor [expr {$along_axis + 2}]] $blocked]
    if {$stretch eq "" || [lindex $stretch 1] - [lindex $stretch 0] < 10 * $dbu} {
        error "pad straps: no room for the strap of [$pad getName]"
    }
    lset corridor $along_axis [lindex $stretch 0]
    lset corridor [expr {$along_axis + 2}] [lindex $stretch 1]

    # Top metal wider than 30 um needs slits (the kit's Slt.c), so the strap
    # is drawn as fingers of at most 25 um. The gaps keep the 5 um that
    # TM2.bR asks between wide lines running side by side.
    set stretch_width [expr {[lindex $stretch 1] - [lindex $stretch 0]}]
    set fingers [expr {int(ceil(double($stretch_width + $finger_gap) / ($finger_max + $finger_gap)))}]
    set finger_width [expr {($stretch_width - ($fingers - 1) * $finger_gap) / $fingers / 10 * 10}]
    set swire [odb::dbSWire_create $net ROUTED]

    # Where the strap crosses a ring on the other layer, it is one bar over
    # the ring's width, so that the grid's own straps, which start at the
    # ring, leave no notch between fingers.
    if {$ring_layer ne $layer} {
        set crossing [intersection $corridor $ring_box]
        odb::dbSBox_create $swire [$tech findLayer $layer] {*}$crossing STRIPE
        via_array $swire $crossing
    }
    for {set finger 0} {$finger < $fingers} {incr finger} {
        set start [expr {[lindex $stretch 0] + $finger * ($finger_width + $finger_gap)}]
        set strap $corridor
        lset strap $along_axis $start
        lset strap [expr {$along_axis + 2}] [expr {$start + $finger_width}]
        lassign $strap x0 y0 x1 y1
        odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE

        # the port sits on TopMetal2 over the pad, joined down where the strap runs on TopMetal1
        set over_pad [intersection $strap [box_list [$pad getBBox]]]
        if {$layer ne $pin_layer} {
            via_array $swire [intersection $strap [pad_box $pad $side $along0 $along1 $depth0 $depth1]]
        }
        if {$layer ne "TopMetal2"} {
            odb::dbSBox_create $swire [$tech findLayer TopMetal2] {*}$over_pad STRIPE
            via_array $swire $over_pad
        }
        dict lappend supply_ports $net_name $over_pad
    }
    dict lappend supply_pads $net_name [$pad getName]
    puts "pdn: [$pad getName] strap on $layer in $fingers fingers of [format %.2f [expr {double($finger_width) / $dbu}]] um"
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set port [odb::dbBTerm_create $net $net_name]
    $port setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $port setIoType INOUT
    foreach box [dict get $supply_ports $net_name] {
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin [$tech findLayer TopMetal2] {*}$box
        $pin setPlacementStatus FIRM
    }
    puts "pdn: $net_name fed at [llength [dict get $supply_pads $net_name]] pads by [llength [dict get $supply_ports $net_name]] pins"
}
