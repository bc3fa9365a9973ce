# ADC capture bands: one region along the west and south core edges, beside
# the ADC pads, that holds every adc_clk register and the logic that feeds
# only them. The detailed placer treats a region as a fence, so cells that a
# later stage inserts inside the bands join the region before each
# legalization (join_bands).

proc band_boxes {} {
    global capture_band_depth capture_band_reach
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set depth [expr {round($capture_band_depth * $dbu)}]
    set reach [expr {round($capture_band_reach * $dbu)}]

    # the bands end a little past the last ADC data pad of each side
    set north [$core yMin]
    set east [$core xMin]
    foreach inst [$block getInsts] {
        if {![regexp {^u_pad_adc([0-3])_data_} [$inst getName] -> channel]} {
            continue
        }
        set box [$inst getBBox]
        if {$channel < 2} {
            set north [expr {max($north, [$box yMax] + $reach)}]
        } else {
            set east [expr {max($east, [$box xMax] + $reach)}]
        }
    }
    set north [expr {min($north, [$core yMax])}]
    set east [expr {min($east, [$core xMax])}]
    return [list \
        [list [$core xMin] [$core yMin] [expr {[$core xMin] + $depth}] $north] \
        [list [expr {[$core xMin] + $depth}] [$core yMin] $east [expr {[$core yMin] + $depth}]]]
}

proc band_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The adc_clk network from the pad: the single buffers and the clock mux
# ahead of the root, then the repeaters and inverters below it, down to the
# register clock pins. Returns the cells of the network and the registers.
proc adc_clock_network {} {
    set block [ord::get_db_block]
    set net [[[$block findInst u_pad_adc_clk] findITerm p2c] getNet]
    set cells {}
    set registers {}
    set frontier [list $net]
    while {[llength $frontier] > 0} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] ||
                    ([string match sg13g2_mux2_* $master] && $pin eq "A0") ||
                    ([string match sg13g2_*lgcp_* $master] && $pin eq "CLK")} {
                lappend cells $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend frontier [$output getNet]
                    }
                }
            } elseif {$pin in {CLK GATE_N}} {
                lappend registers $inst
            }
        }
    }
    return [list [lsort -unique $cells] [lsort -unique $registers]]
}

# Members: the adc_clk registers and clock cells, the read side's registers
# of the sample FIFOs, every gate whose outputs reach only members, found
# backward from the registers' inputs, and every gate whose inputs come only
# from members, such as the FIFOs' read multiplexers. The channel's first
# register after its FIFO then carries each sample to the channel's tile.
proc band_members {} {
    set block [ord::get_db_block]
    lassign [adc_clock_network] cells registers
    set members [dict create]
    foreach inst [concat $cells $registers] {
        dict set members [$inst getName] $inst
    }
    set read_side 0
    foreach inst [$block getInsts] {
        if {[regexp {^u_core\.u_ch[0-3]\.u_fifo\.} [$inst getName]] && [[$inst getMaster] isSequential] &&
                ![dict exists $members [$inst getName]]} {
            dict set members [$inst getName] $inst
            lappend registers $inst
            incr read_side
        }
    }

    # gates in the input cones of the registers, stopping at registers,
    # pads, macros and ties
    set cone [dict create]
    set frontier $registers
    while {[llength $frontier] > 0} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                if {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
                    continue
                }
                set driver [band_driver [$iterm getNet]]
                if {$driver eq "NULL"} {
                    continue
                }
                set source [$driver getInst]
                set master [$source getMaster]
                if {[$master isPad] || [$master isBlock] || [string match sg13g2_tie* [$master getName]]} {
                    continue
                }
                if {[dict exists $members [$source getName]] || [dict exists $cone [$source getName]]} {
                    continue
                }
                if {[$master isSequential]} {
                    continue
                }
                dict set cone [$source getName] $source
                lappend next $source
            }
        }
        set frontier $next
    }

    # keep a gate only while every load of its outputs is a member
    set changed 1
    while {$changed} {
        set changed 0
        dict for {name inst} $cone {
            set inside 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {$load eq $iterm} {
                        continue
                    }
                    set load_name [[$load getInst] getName]
                    if {![dict exists $members $load_name] && ![dict exists $cone $load_name]} {
                        set inside 0
                    }
                }
                if {[llength [[$iterm getNet] getBTerms]] > 0} {
                    set inside 0
                }
            }
            if {!$inside} {
                dict unset cone $name
                set changed 1
            }
        }
    }
    dict for {name inst} $cone {
        dict set members $name $inst
    }

    # gates fed only by members, found forward from the members' outputs
    set frontier [dict values $members]
    while {[llength $frontier] > 0} {
        set next {}
        foreach source $frontier {
            foreach output [$source getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$output getNet] getITerms] {
                    set inst [$load getInst]
                    set master [$inst getMaster]
                    if {[dict exists $members [$inst getName]] || ![$master isCore] || [$master isSequential]} {
                        continue
                    }
                    set fed 1
                    foreach iterm [$inst getITerms] {
                        if {![$iterm isInputSignal]} {
                            continue
                        }
                        set net [$iterm getNet]
                        set driver [expr {$net eq "NULL" ? "NULL" : [band_driver $net]}]
                        if {$driver eq "NULL" || ![dict exists $members [[$driver getInst] getName]]} {
                            set fed 0
                            break
                        }
                    }
                    if {$fed} {
                        dict set members [$inst getName] $inst
                        lappend next $inst
                    }
                }
            }
        }
        set frontier $next
    }
    return [list [dict values $members] [expr {[llength $registers] - $read_side}] [llength $cells]]
}

proc create_bands {} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block capture_bands]
    $region setRegionType EXCLUSIVE
    foreach box [band_boxes] {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    lassign [band_members] members registers clock_cells
    set area 0
    foreach inst $members {
        $region addInst $inst
        set master [$inst getMaster]
        incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "bands: %d cells (%d adc_clk registers, %d clock cells), %.0f um2, in %s um" \
        [llength $members] $registers $clock_cells [expr {$area / double($dbu * $dbu)}] \
        [join [lmap box [band_boxes] {format "(%.1f %.1f %.1f %.1f)" {*}[lmap value $box {expr {$value / double($dbu)}}]}] " "]]
    return $region
}

# cells that a later stage placed inside the bands join the region
proc join_bands {} {
    set block [ord::get_db_block]
    set region [$block findRegion capture_bands]
    if {$region eq "NULL"} {
        return 0
    }
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL" || ![$inst isPlaced] || [$inst isFixed]} {
            continue
        }
        set master [$inst getMaster]
        if {![$master isCore]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach band $boxes {
            lassign $band x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $region addInst $inst
                incr joined
                break
            }
        }
    }
    return $joined
}

proc band_side {inst boxes} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e30
    foreach side {west south} band $boxes {
        lassign $band x0 y0 x1 y1
        set dx [expr {max($x0 - $x, 0, $x - $x1)}]
        set dy [expr {max($y0 - $y, 0, $y - $y1)}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance < $best_distance} {
            set best $side
            set best_distance $distance
        }
    }
    return $best
}

# The adc_clk tree gets one branch along each band from the clock mux at
# their corner, so that no level of it is placed between the bands. Each
# register load of the root goes to the branch of its band, and an inverter
# that feeds falling-edge registers in both bands is copied for the south
# band. Returns the two branch nets.
proc split_band_clock {root} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set boxes [band_boxes]
    set corner [[band_driver $root] getInst]
    set corner_box [$corner getBBox]
    set x [expr {([$corner_box xMin] + [$corner_box xMax]) / 2}]
    set y [expr {([$corner_box yMin] + [$corner_box yMax]) / 2}]

    set loads [dict create west {} south {}]
    set copies 0
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match sg13g2_inv_* [$master getName]]} {
            set output [$inst findITerm Y]
            set south {}
            set west 0
            foreach load [[$output getNet] getITerms] {
                if {$load eq $output} {
                    continue
                }
                if {[band_side [$load getInst] $boxes] eq "south"} {
                    lappend south $load
                } else {
                    incr west
                }
            }
            if {[llength $south] > 0 && $west > 0} {
                set copy [odb::dbInst_create $block $master [$inst getName]_south]
                set copy_net [odb::dbNet_create $block [$inst getName]_south]
                [$copy findITerm A] connect $root
                [$copy findITerm Y] connect $copy_net
                foreach load $south {
                    $load disconnect
                    $load connect $copy_net
                }
                $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
                $copy setPlacementStatus PLACED
                incr copies
            }
            continue
        }
        dict lappend loads [band_side $inst $boxes] $iterm
    }

    set branches {}
    set buffer_master [$db findMaster sg13g2_buf_8]
    foreach side {west south} {
        set buffer [odb::dbInst_create $block $buffer_master adc_clk_${side}_branch]
        set net [odb::dbNet_create $block adc_clk_${side}_branch]
        [$buffer findITerm A] connect $root
        [$buffer findITerm X] connect $net
        foreach iterm [dict get $loads $side] {
            $iterm disconnect
            $iterm connect $net
        }
        $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend branches $net
    }
    puts "bands: adc_clk split at [$corner getName] into a west branch of [llength [dict get $loads west]] and a south\
        branch of [llength [dict get $loads south]] loads, $copies falling-edge inverters copied"
    return $branches
}

# The tree builder places its buffers at the middle of their loads and
# legalizes them as cells of no region, which puts those of a band branch
# just outside the fence. Every adc_clk tree cell and register outside the
# bands is moved to the nearest place inside, where join_bands takes it.
proc pull_into_bands {} {
    set block [ord::get_db_block]
    set region [$block findRegion capture_bands]
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    lassign [adc_clock_network] cells registers
    set moved 0
    foreach inst [concat $cells $registers] {
        if {![[$inst getMaster] isCore] || [$inst isFixed]} {
            continue
        }
        set master [$inst getMaster]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set best_distance 1e30
        foreach band $boxes {
            lassign $band x0 y0 x1 y1
            set half_width [expr {[$master getWidth] / 2}]
            set half_height [expr {[$master getHeight] / 2}]
            set px [expr {min(max($x, $x0 + $half_width), $x1 - $half_width)}]
            set py [expr {min(max($y, $y0 + $half_height), $y1 - $half_height)}]
            set distance [expr {hypot($px - $x, $py - $y)}]
            if {$distance < $best_distance} {
                set best [list $px $py]
                set best_distance $distance
            }
        }
        if {$best_distance > 0} {
            lassign $best px py
            $inst setLocation [expr {$px - [$master getWidth] / 2}] [expr {$py - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            incr moved
        }
        if {[$inst getRegion] eq "NULL"} {
            $region addInst $inst
        }
    }
    return $moved
}
