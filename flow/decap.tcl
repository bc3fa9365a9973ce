# Decap goes in once, ahead of the first detailed route, so that every later
# route wires around it; placed after routing it breaks M1.b beside routed
# Metal1. Each free gap of a row keeps decap_hold_share of its sites, split
# between its two ends, for the hold buffers of the ECO stage, and the rest
# takes decap cells. Fill cells close what is left.

set block [ord::get_db_block]
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# the cells on each row, by their lower edge
set occupied [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL CORE_SPACER}} {
        continue
    }
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

set decap_masters {}
foreach {name capacitance} $decap_cells {
    set master [$db findMaster $name]
    lappend decap_masters [list $master [expr {[$master getWidth] / $site_width}] $capacitance]
}
set decap_masters [lsort -integer -decreasing -index 1 $decap_masters]

set count 0
set area 0.0
set capacitance 0.0
set free_sites 0
set kept_sites 0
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
            incr free_sites $gap
            set usable [expr {int($gap * (1.0 - $decap_hold_share))}]
            set layout {}
            set used 0
            foreach entry $decap_masters {
                lassign $entry master sites cell_capacitance
                while {$usable - $used >= $sites} {
                    lappend layout $entry
                    incr used $sites
                }
            }
            set place [expr {$x + (($gap - $used) / 2) * $site_width}]
            foreach entry $layout {
                lassign $entry master sites cell_capacitance
                set decap [odb::dbInst_create $block $master decap_$count]
                $decap setOrient [$row getOrient]
                $decap setLocation $place $y
                $decap setPlacementStatus PLACED
                set place [expr {$place + $sites * $site_width}]
                set area [expr {$area + $sites * $site_width * $row_height}]
                set capacitance [expr {$capacitance + $cell_capacitance}]
                incr count
            }
            incr kept_sites [expr {$gap - $used}]
        }
        set x [expr {max($x, $cell_end)}]
    }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "decap: %d cells, %.0f um2, %.1f pF; %.1f %% of %d free sites kept for hold repair and fill" \
    $count [expr {$area / $dbu / $dbu}] [expr {$capacitance / 1000.0}] [expr {100.0 * $kept_sites / $free_sites}] $free_sites]
