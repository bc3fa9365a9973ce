set out $::env(OUT)
read_db $::env(DESIGN)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bond_layer [[ord::get_db_tech] findLayer TopMetal2]

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# The database keeps each port pin at its pad's bond edge (the core supplies
# at the ring), while the bond wire lands on the bond pad. In this session
# only, each port takes one pin per bond pad on its net, on the top metal.
set expected {}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
    }
    foreach iterm [[$port getNet] getITerms] {
        set inst [$iterm getInst]
        if {![string match bondpad_* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $bond_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        dict lappend expected [$port getName] \
            [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    if {![dict exists $expected [$port getName]]} {
        error "views: port [$port getName] has no bond pad"
    }
}

write_abstract_lef $out

# The abstract's obstruction on the top metal covers the bond pads as well.
# It is cut back around them, so that each bond pad stays open as its pin.
set file [open $out]
set text [read $file]
close $file

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

set obstruction [odb::newSetFromRect 0 0 0 0]
set lines {}
set layer ""
set in_obs 0
foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        lappend lines "    LAYER TopMetal2 ;"
        foreach port [$block getBTerms] {
            foreach pin [$port getBPins] {
                foreach box [$pin getBoxes] {
                    set opening [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    set obstruction [odb::subtractSet $obstruction $opening]
                }
            }
        }
        foreach rect [odb::getRectangles $obstruction] {
            lappend lines [format "     RECT  %s %s %s %s ;" \
                [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
        }
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        if {$layer eq "TopMetal2"} {
            continue
        }
    } elseif {$in_obs && $layer eq "TopMetal2"} {
        if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            error "views: unexpected obstruction on TopMetal2: $line"
        }
        set obstruction [odb::orSet $obstruction \
            [odb::newSetFromRect [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]]
        continue
    }
    lappend lines $line
}
set text [join $lines \n]
set file [open $out w]
puts -nonewline $file $text
close $file

# check: the abstract has the die's size, an obstruction that leaves the
# bond pads open, and each port with exactly its bond pads as pin shapes
set file [open $out]
set text [read $file]
close $file

set die [$block getDieArea]
if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]
        || $width != [um [$die dx]] || $height != [um [$die dy]]} {
    error "views: the abstract's size is not the die's"
}

set found {}
set covers {}
set pin ""
set layer ""
set in_obs 0
foreach line [split $text \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
        dict set found $pin {}
    } elseif {$pin ne "" && [string trim $line] eq "END $pin"} {
        set pin ""
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {($pin ne "" || $in_obs) && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        set rect [lmap value [list $x0 $y0 $x1 $y1] {format %.3f $value}]
        if {$pin ne ""} {
            if {$layer ne "TopMetal2"} {
                error "views: pin $pin has a shape on $layer"
            }
            dict lappend found $pin $rect
        } elseif {$in_obs && $layer eq "TopMetal2"} {
            lappend covers $rect
        }
    }
}
if {!$in_obs} {
    error "views: the abstract has no obstruction"
}

set shapes 0
foreach name [lsort [dict keys $expected]] {
    if {![dict exists $found $name]} {
        error "views: port $name is missing from the abstract"
    }
    if {[lsort [dict get $found $name]] ne [lsort [dict get $expected $name]]} {
        error "views: pin $name of the abstract is not on its bond pads"
    }
    foreach pad [dict get $expected $name] {
        lassign $pad px0 py0 px1 py1
        foreach cover $covers {
            lassign $cover x0 y0 x1 y1
            if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
                error "views: the obstruction covers pin $name at $pad"
            }
        }
    }
    incr shapes [llength [dict get $found $name]]
}
if {[dict size $found] != [dict size $expected]} {
    error "views: the abstract has pins that are no ports"
}
puts "views: lef [dict size $found] pins on $shapes bond pads, die $width x $height um"
