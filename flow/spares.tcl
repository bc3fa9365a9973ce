# Spare groups for metal-only fixes, created after global placement. Each
# group is dropped at one point of a grid over the core, moved to the nearest
# free row where the point falls on an SRAM, its halo or a channel, and
# legalized with the rest by the detailed placement that follows. Gate inputs
# and flop data are tied low, flop resets high, and every output stays open.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# clock net at the root of a pad's tree: through single buffers and the
# clock mux, to the first net with several loads
proc spare_clock_root {pad} {
    set net [[[[ord::get_db_block] findInst $pad] findITerm p2c] getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return $net
        }
        set inst [[lindex $loads 0] getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_mux2_* $master]} {
            set net [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm X] getNet]
        } else {
            return $net
        }
    }
}

set spare_clocks [dict create \
    core [spare_clock_root u_pad_core_clk] \
    adc [spare_clock_root u_pad_adc_clk] \
    link [spare_clock_root u_pad_link_clk]]
# the registers of each clock, through clock gates and inverters one level
# below the root; a spare flop far from all of them would stretch that tree
proc clock_sinks {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set loads [list $inst]
        if {[regexp {^sg13g2_(s?lgcp|inv|buf)_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    foreach load [[$output getNet] getITerms] {
                        lappend loads [$load getInst]
                    }
                }
            }
        }
        foreach load $loads {
            set box [$load getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $points
}

set clock_sinks [dict create]
foreach clock {adc link} {
    dict set clock_sinks $clock [clock_sinks [dict get $spare_clocks $clock]]
}
set spare_scan_enable [[[$block findInst $scan_enable_pad] findITerm p2c] getNet]

# free places: rows clear of SRAMs, halos and placement blockages
set core [$block getCoreArea]
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set free_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set pieces [list $row_box]
    foreach cut $blocked {
        set kept {}
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            lassign $cut bx0 by0 bx1 by1
            if {$y1 <= $by0 || $y0 >= $by1 || $x1 <= $bx0 || $x0 >= $bx1} {
                lappend kept $piece
                continue
            }
            if {$x0 < $bx0} {
                lappend kept [list $x0 $y0 $bx0 $y1]
            }
            if {$x1 > $bx1} {
                lappend kept [list $bx1 $y0 $x1 $y1]
            }
        }
        set pieces $kept
    }
    lappend free_rows {*}$pieces
}

# the free row place nearest to a point, with room for a group's cells
set group_width [expr {round(40.0 * $dbu)}]
proc nearest_free {x y} {
    global free_rows group_width
    set best ""
    set best_distance 1e30
    foreach row $free_rows {
        lassign $row x0 y0 x1 y1
        if {$x1 - $x0 < $group_width} {
            continue
        }
        set px [expr {min(max($x, $x0 + $group_width / 2), $x1 - $group_width / 2)}]
        set py [expr {($y0 + $y1) / 2}]
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $px $py]
        }
    }
    return $best
}

# grid lines from the west and south port bands to the east column and the
# north strip, about spare_pitch apart
set west_x [expr {[$core xMin] + round(($west_band - $sram_halo) / 2.0 * $dbu)}]
set east_x [expr {[$core xMax] - round(($east_column - $sram_halo) / 2.0 * $dbu)}]
set south_y [expr {[$core yMin] + round(($south_band - $sram_halo) / 2.0 * $dbu)}]
set north_y [expr {[$core yMax] - round($north_strip / 2.0 * $dbu)}]
set columns [expr {max(2, round(double($east_x - $west_x) / ($spare_pitch * $dbu)) + 1)}]
set lines [expr {max(2, round(double($north_y - $south_y) / ($spare_pitch * $dbu)) + 1)}]
set points {}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
        set x [expr {$west_x + ($east_x - $west_x) * $i / ($columns - 1)}]
        set y [expr {$south_y + ($north_y - $south_y) * $j / ($lines - 1)}]
        set place [nearest_free $x $y]
        if {$place eq ""} {
            continue
        }
        set near 0
        foreach point $points {
            if {hypot([lindex $point 0] - [lindex $place 0], [lindex $point 1] - [lindex $place 1]) < $spare_pitch * $dbu / 2} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend points $place
        }
    }
}

# the clocks of a group's two flops follow its band: adc_clk in the west and
# south port bands, link_clk in the east column, core_clk elsewhere, and one
# of each beside the link receiver at the east end of the north strip; a
# band's own clock only within spare_clock_reach of its registers
proc within {clock x y} {
    global clock_sinks spare_clock_reach dbu
    set reach [expr {$spare_clock_reach * $dbu}]
    foreach point [dict get $clock_sinks $clock] {
        if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) < $reach} {
            return 1
        }
    }
    return 0
}

proc group_clocks {x y} {
    global core dbu west_band south_band east_column north_strip link_rx_reach
    if {$x > [$core xMax] - $east_column * $dbu && [within link $x $y]} {
        return {link link}
    }
    if {($x < [$core xMin] + $west_band * $dbu || $y < [$core yMin] + $south_band * $dbu) && [within adc $x $y]} {
        return {adc adc}
    }
    if {$y > [$core yMax] - $north_strip * $dbu && $x > [$core xMax] - ($east_column + $link_rx_reach) * $dbu} {
        return {core link}
    }
    return {core core}
}

set tie_low_master [$db findMaster sg13g2_tielo]
set tie_high_master [$db findMaster sg13g2_tiehi]
set spare_cells 0
set spare_flops 0
set group 0
foreach point $points {
    lassign $point x y
    set prefix spare_[format %02d $group]
    set members {}
    set low_pins {}
    set high_pins {}

    # gates and diodes
    foreach {master count} $spare_mix {
        for {set n 0} {$n < $count} {incr n} {
            set kind [regsub {^sg13g2_} $master {}]
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$n]
            lappend members $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" && $master ne "sg13g2_antennanp"} {
                    lappend low_pins $iterm
                }
            }
        }
    }

    # flops on their band's clock, in the scan chains once stitched
    set n 0
    foreach clock [group_clocks $x $y] {
        set flop [odb::dbInst_create $block [$db findMaster $spare_flop_master] ${prefix}_flop_${clock}_$n]
        [$flop findITerm CLK] connect [dict get $spare_clocks $clock]
        [$flop findITerm SCE] connect $spare_scan_enable
        lappend low_pins [$flop findITerm D]
        lappend high_pins [$flop findITerm RESET_B]
        lappend members $flop
        incr spare_flops
        incr n
    }

    # ties, at most spare_tie_fanout pins each
    set ties 0
    foreach {pins master pin level} [list $low_pins $tie_low_master L_LO low $high_pins $tie_high_master L_HI high] {
        for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
            set tie [odb::dbInst_create $block $master ${prefix}_tie_${level}_$ties]
            set net [odb::dbNet_create $block ${prefix}_${level}_$ties]
            [$tie findITerm $pin] connect $net
            foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            lappend members $tie
            incr ties
        }
    }

    foreach inst $members {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
        if {![string match *_flop_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    incr spare_cells [llength $members]
    incr group
}
set supply_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net isDoNotTouch]} {
        lappend supply_nets $net
        $net setDoNotTouch 0
    }
}
global_connect
foreach net $supply_nets {
    $net setDoNotTouch 1
}
puts "spares: $group groups on a [format %.0f $spare_pitch] um grid of $columns x $lines points,\
    $spare_cells cells, $spare_flops flops"
