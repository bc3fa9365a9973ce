# Decap goes in once, ahead of the first detailed route, so that every later
# route wires around it; placed after routing it breaks M1.b beside routed
# Metal1. Each free gap of a row keeps a share of its sites, split between
# its two ends, for the hold buffers of the ECO stage, and the rest takes
# decap cells. Fill cells close what is left.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc inside {boxes x y} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# An SRAM draws its access charge at the column periphery along its pin
# edge, so the strip before that edge, past the halo, takes decap first.
# Around the busiest SRAMs the rows on every side do too. The pins lie on
# the lower edge of the macro, which MX turns up.
set halo [expr {round($sram_halo * $dbu)}]
set reach [expr {$halo + round($sram_strip_depth * $dbu)}]
set strips {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set busy 0
    foreach pattern $busy_srams {
        if {[string match $pattern [$inst getName]]} {
            set busy 1
        }
    }
    if {$busy} {
        lappend strips [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    } elseif {[$inst getOrient] eq "MX"} {
        lappend strips [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $reach}]]
    } else {
        lappend strips [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [expr {[$box yMin] - $halo}]]
    }
}

# the port delays of the ECO stage go into the capture bands
source $flow_dir/bands.tcl
set bands [band_boxes]

# the cells on each row, by their lower edge
set occupied [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL CORE_SPACER}} {
        continue
    }
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# free gaps by kind: in a capture band, in a strip, or elsewhere
set gaps {}
set free_sites [dict create band 0 strip 0 other 0]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set cells {}
    if {[dict exists $occupied $y]} {
        foreach cell [dict get $occupied $y] {
            if {[lindex $cell 1] > [$box xMin] && [lindex $cell 0] < [$box xMax]} {
                lappend cells $cell
            }
        }
    }
    set cells [lsort -integer -index 0 $cells]
    lappend cells [list [$box xMax] [$box xMax]]
    set x [$box xMin]
    foreach cell $cells {
        lassign $cell cell_start cell_end
        set gap [expr {($cell_start - $x) / $site_width}]
        if {$gap > 0} {
            set middle_x [expr {($x + $cell_start) / 2}]
            set middle_y [expr {$y + $row_height / 2}]
            if {[inside $bands $middle_x $middle_y]} {
                set kind band
            } elseif {[inside $strips $middle_x $middle_y]} {
                set kind strip
            } else {
                set kind other
            }
            lappend gaps [list $row $x $gap $kind]
            dict incr free_sites $kind $gap
        }
        set x [expr {max($x, $cell_end)}]
    }
}

# Hold buffers are few but the share is kept whole: the strips keep
# sram_strip_hold_share for those of the SRAM inputs, the bands the full
# share, and the other gaps the rest of decap_hold_share of all free sites.
set total_sites [expr {[dict get $free_sites band] + [dict get $free_sites strip] + [dict get $free_sites other]}]
set shares [dict create band $decap_hold_share strip [expr {min($sram_strip_hold_share, $decap_hold_share)}]]
set other_share $decap_hold_share
if {[dict get $free_sites other] > 0} {
    set other_share [expr {($decap_hold_share * $total_sites - [dict get $shares band] * [dict get $free_sites band] \
        - [dict get $shares strip] * [dict get $free_sites strip]) / [dict get $free_sites other]}]
}
dict set shares other $other_share

set decap_masters {}
foreach {name capacitance} $decap_cells {
    set master [$db findMaster $name]
    lappend decap_masters [list $master [expr {[$master getWidth] / $site_width}] $capacitance]
}
set decap_masters [lsort -integer -decreasing -index 1 $decap_masters]

set count 0
set area 0.0
set capacitance [dict create band 0.0 strip 0.0 other 0.0]
set kept_sites [dict create band 0 strip 0 other 0]
foreach entry $gaps {
    lassign $entry row x gap kind
    set usable [expr {int($gap * (1.0 - [dict get $shares $kind]))}]
    set layout {}
    set used 0
    foreach decap_master $decap_masters {
        lassign $decap_master master sites cell_capacitance
        while {$usable - $used >= $sites} {
            lappend layout $decap_master
            incr used $sites
        }
    }
    set place [expr {$x + (($gap - $used) / 2) * $site_width}]
    set y [[$row getBBox] yMin]
    foreach decap_master $layout {
        lassign $decap_master master sites cell_capacitance
        set decap [odb::dbInst_create $block $master decap_$count]
        $decap setOrient [$row getOrient]
        $decap setLocation $place $y
        $decap setPlacementStatus PLACED
        set place [expr {$place + $sites * $site_width}]
        set area [expr {$area + $sites * $site_width * $row_height}]
        dict set capacitance $kind [expr {[dict get $capacitance $kind] + $cell_capacitance}]
        incr count
    }
    dict incr kept_sites $kind [expr {$gap - $used}]
}

set kept [expr {[dict get $kept_sites band] + [dict get $kept_sites strip] + [dict get $kept_sites other]}]
set total_capacitance [expr {[dict get $capacitance band] + [dict get $capacitance strip] + [dict get $capacitance other]}]
puts [format "decap: %d cells, %.0f um2, %.1f pF; %.1f %% of %d free sites kept for hold repair and fill" \
    $count [expr {$area / $dbu / $dbu}] [expr {$total_capacitance / 1000.0}] [expr {100.0 * $kept / $total_sites}] $total_sites]
foreach kind {strip band other} {
    set sites [dict get $free_sites $kind]
    puts [format "decap: %-5s hold share %.3f, %7d free sites, %.1f %% kept, %7.1f pF" $kind [dict get $shares $kind] \
        $sites [expr {$sites ? 100.0 * [dict get $kept_sites $kind] / $sites : 0.0}] [expr {[dict get $capacitance $kind] / 1000.0}]]
}
puts [format "decap: hold share %.3f of all free sites, %d SRAM strips" \
    [expr {([dict get $shares band] * [dict get $free_sites band] + [dict get $shares strip] * [dict get $free_sites strip] \
        + $other_share * [dict get $free_sites other]) / $total_sites}] [llength $strips]]
