# Trunk wires at full width to the pins. The router narrows a wire with a
# non-default rule to the layer's minimum width for the last micron or so
# before each pin (a taper), which leaves the clock trunks under twice the
# minimum width where they enter the pad, the clock mux and the first
# buffers. Each tapered wire segment of a trunk net is given the net's
# rule again, so that only the via and the pin shape itself stay narrow.

proc trunk_rule_for {rule layer} {
    foreach layer_rule [$rule getLayerRules] {
        if {[$layer_rule getLayer] eq $layer} {
            return $layer_rule
        }
    }
    return NULL
}

# the wire of a net as a list of decoded operations
proc wire_operations {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set operations {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        set entry [list $op]
        switch -- $op \
            $odb::dbWireDecoder_PATH {
                lappend entry [$decoder getLayer] [$decoder getWireType]
            } $odb::dbWireDecoder_JUNCTION {
                lappend entry [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]
            } $odb::dbWireDecoder_SHORT {
                lappend entry [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]
            } $odb::dbWireDecoder_VWIRE {
                lappend entry [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]
            } $odb::dbWireDecoder_POINT {
                lappend entry [$decoder getPoint] [$decoder getJunctionId]
            } $odb::dbWireDecoder_POINT_EXT {
                lappend entry [$decoder getPoint_ext] [$decoder getJunctionId]
            } $odb::dbWireDecoder_VIA {
                lappend entry [$decoder getVia] [$decoder getJunctionId]
            } $odb::dbWireDecoder_TECH_VIA {
                lappend entry [$decoder getTechVia] [$decoder getJunctionId]
            } $odb::dbWireDecoder_RECT {
                lappend entry [$decoder getRect]
            } $odb::dbWireDecoder_ITERM {
                lappend entry [$decoder getITerm]
            } $odb::dbWireDecoder_BTERM {
                lappend entry [$decoder getBTerm]
            } $odb::dbWireDecoder_RULE {
                lappend entry [$decoder getRule]
            }
        lappend operations $entry
    }
    return $operations
}

# a path is tapered when no rule follows its opening operation
proc tapered_paths {operations} {
    set paths {}
    set count [llength $operations]
    for {set index 0} {$index < $count} {incr index} {
        set op [lindex $operations $index 0]
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set next [lindex $operations [expr {$index + 1}] 0]
            set points 0
            for {set step [expr {$index + 1}]} {$step < $count} {incr step} {
                set kind [lindex $operations $step 0]
                if {$kind in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                    incr points
                } elseif {$kind in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                    break
                }
            }
            # a lone point holds only a via, which keeps its own size
            if {$next != $odb::dbWireDecoder_RULE && $points > 1} {
                lappend paths $index
            }
        }
    }
    return $paths
}

# the rule of a path as routed
proc routed_rule {operations index} {
    set next [lindex $operations [expr {$index + 1}]]
    if {[lindex $next 0] == $odb::dbWireDecoder_RULE} {
        return [lindex $next 1]
    }
    return NULL
}

proc open_path {encoder layer type layer_rule} {
    if {$layer_rule ne "NULL"} {
        $encoder newPath $layer $type $layer_rule
    } else {
        $encoder newPath $layer $type
    }
}

# The operations encoded again. The plan gives each tapered path that
# changes: wide, or split {x y near} to keep the part between the point and
# the pin end (near, 1 or 2) at the tapered width.
proc encode_wire {wire operations plan rule} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set ids [dict create]
    set count [llength $operations]
    for {set index 0} {$index < $count} {incr index} {
        set entry [lindex $operations $index]
        set op [lindex $entry 0]
        if {$op == $odb::dbWireDecoder_PATH && [dict exists $plan $index]} {
            lassign $entry op layer type
            set wide [trunk_rule_for $rule $layer]
            set action [dict get $plan $index]
            if {$action eq "wide"} {
                open_path $encoder $layer $type $wide
                continue
            }
            # split: the path's two points follow
            lassign $action split_x split_y near
            lassign [lindex $operations [expr {$index + 1}]] first_op first_point first_id
            lassign [lindex $operations [expr {$index + 2}]] second_op second_point second_id
            open_path $encoder $layer $type [expr {$near == 1 ? "NULL" : $wide}]
            dict set ids $first_id [$encoder addPoint {*}[lrange $first_point 0 end]]
            $encoder addPoint $split_x $split_y
            open_path $encoder $layer $type [expr {$near == 1 ? $wide : "NULL"}]
            $encoder addPoint $split_x $split_y
            dict set ids $second_id [$encoder addPoint {*}[lrange $second_point 0 end]]
            incr index 2
            continue
        }
        switch -- $op \
            $odb::dbWireDecoder_PATH {
                lassign $entry op layer type
                open_path $encoder $layer $type [routed_rule $operations $index]
            } $odb::dbWireDecoder_JUNCTION {
                lassign $entry op layer type junction
                set layer_rule [routed_rule $operations $index]
                if {$layer_rule ne "NULL"} {
                    $encoder newPath [dict get $ids $junction] $type $layer_rule
                } else {
                    $encoder newPath [dict get $ids $junction] $type
                }
            } $odb::dbWireDecoder_SHORT {
                lassign $entry op layer type junction
                $encoder newPathShort [dict get $ids $junction] $layer $type
            } $odb::dbWireDecoder_VWIRE {
                lassign $entry op layer type junction
                $encoder newPathVirtualWire [dict get $ids $junction] $layer $type
            } $odb::dbWireDecoder_POINT {
                lassign $entry op point id
                dict set ids $id [$encoder addPoint {*}$point]
            } $odb::dbWireDecoder_POINT_EXT {
                lassign $entry op point id
                dict set ids $id [$encoder addPoint {*}$point]
            } $odb::dbWireDecoder_VIA {
                lassign $entry op via id
                dict set ids $id [$encoder addVia $via]
            } $odb::dbWireDecoder_TECH_VIA {
                lassign $entry op via id
                dict set ids $id [$encoder addTechVia $via]
            } $odb::dbWireDecoder_RECT {
                $encoder addRect {*}[lindex $entry 1]
            } $odb::dbWireDecoder_ITERM {
                $encoder addITerm [lindex $entry 1]
            } $odb::dbWireDecoder_BTERM {
                $encoder addBTerm [lindex $entry 1]
            }
    }
    $encoder end
}

# the two points of a tapered path, or nothing where it has another count
proc path_points {operations index} {
    set points {}
    for {set step [expr {$index + 1}]} {$step < [llength $operations]} {incr step} {
        set op [lindex $operations $step 0]
        if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lappend points [lrange [lindex $operations $step 1] 0 1]
        } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA $odb::dbWireDecoder_RULE]} {
            continue
        } else {
            break
        }
    }
    return $points
}

proc inside {point box margin} {
    lassign $point x y
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# A split keeps the tapered width only within reach of the pin: the point
# where the segment enters the pin's box grown by reach.
proc split_plan {points pins reach} {
    lassign $points first second
    foreach pin $pins {
        foreach near {1 2} {
            set near_point [expr {$near == 1 ? $first : $second}]
            set far_point [expr {$near == 1 ? $second : $first}]
            if {![inside $near_point $pin $reach] || [inside $far_point $pin $reach]} {
                continue
            }
            lassign $pin x0 y0 x1 y1
            lassign $near_point near_x near_y
            lassign $far_point far_x far_y
            if {$near_x == $far_x} {
                set split_y [expr {$far_y > $near_y ? $y1 + $reach : $y0 - $reach}]
                return [list $near_x $split_y $near]
            }
            set split_x [expr {$far_x > $near_x ? $x1 + $reach : $x0 - $reach}]
            return [list $split_x $near_y $near]
        }
    }
    return {}
}

# violations of the router's rules that involve a net, in a box around it
proc net_violations {net box name} {
    global trunk_report_dir
    set margin 5000
    set report $trunk_report_dir/trunk_[$net getId].rpt
    drt::check_drc -output_file $report -marker_name $name -box [list \
        [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set violations {}
    set involved 0
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {srcs:} $line]} {
            set involved [expr {[string first "net:[$net getName] " "$line "] >= 0}]
        } elseif {$involved && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend violations [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $micron)}}]
        }
    }
    close $file
    return $violations
}

# Every tapered path of a trunk net is widened. Where the router's check
# then finds a fault beside a widened path, the path keeps its tapered width
# within reach of its pin and is widened beyond it; where a fault remains, it
# keeps the router's tapered wire.
proc widen_trunk_tapers {block reach} {
    set totals [dict create wide 0 split 0 kept 0]
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne "clock_trunk" || [$net getWire] eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        set operations [wire_operations $wire]
        set tapered [tapered_paths $operations]
        if {[llength $tapered] == 0} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }

        set plan [dict create]
        foreach index $tapered {
            dict set plan $index wide
        }
        set box [$wire getBBox]
        for {set round 1} {$round <= 3} {incr round} {
            encode_wire $wire $operations $plan $rule
            set violations [net_violations $net [$wire getBBox] trunk_$round]
            if {[llength $violations] == 0} {
                break
            }
            set changed 0
            dict for {index action} $plan {
                set points [path_points $operations $index]
                set xs [lmap point $points {lindex $point 0}]
                set ys [lmap point $points {lindex $point 1}]
                set extent [list [expr {[tcl::mathfunc::min {*}$xs] - 500}] [expr {[tcl::mathfunc::min {*}$ys] - 500}] \
                    [expr {[tcl::mathfunc::max {*}$xs] + 500}] [expr {[tcl::mathfunc::max {*}$ys] + 500}]]
                set faulty 0
                foreach violation $violations {
                    if {[overlaps $extent $violation]} {
                        set faulty 1
                    }
                }
                if {!$faulty} {
                    continue
                }
                set split {}
                if {$action eq "wide" && [llength $points] == 2} {
                    set split [split_plan $points $pins $reach]
                }
                if {[llength $split] > 0} {
                    dict set plan $index $split
                } else {
                    dict unset plan $index
                }
                set changed 1
            }
            if {!$changed} {
                break
            }
        }
        if {[llength $violations] > 0} {
            puts "trunk: [$net getName] keeps [llength $violations] faults of the router's check"
        }
        set counts [dict create wide 0 split 0]
        dict for {index action} $plan {
            dict incr counts [expr {$action eq "wide" ? "wide" : "split"}]
        }
        set kept [expr {[llength $tapered] - [dict size $plan]}]
        dict incr totals wide [dict get $counts wide]
        dict incr totals split [dict get $counts split]
        dict incr totals kept $kept
        puts "trunk: [$net getName] [llength $tapered] tapered paths, [dict get $counts wide] widened, [dict get $counts split] widened beyond the pin's reach, $kept kept"
    }
    puts "trunk: tapered paths [dict get $totals wide] widened, [dict get $totals split] widened beyond the pin's reach, [dict get $totals kept] kept"
}
