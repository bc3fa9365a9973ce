set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set design $::env(DESIGN)
if {[file extension $design] eq ".def"} {
    source $flow_dir/settings.tcl
    set corners {}
    source $flow_dir/libraries.tcl
    read_def $design
} else {
    read_db $design
}

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(OUT) w]

proc microns {args} {
    global micron
    return [lmap value $args {format %.4f [expr {$value / $micron}]}]
}

# wires and via arrays of the grid, the nets' own pins, and the supply pins
# of cells, macros and pads, which the grid solver takes as wires too
foreach name $::env(NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "supply shapes: no net $name"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set corners [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {![$box isVia]} {
                puts $out [join [list wire $name [[$box getTechLayer] getName] {*}$corners] \t]
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            set cuts 0
            set area 0.0
            foreach cut [$via getBoxes] {
                if {[[$cut getTechLayer] getType] eq "CUT"} {
                    incr cuts
                    set area [expr {$area + [$cut getDX] * [$cut getDY] / $micron / $micron}]
                    set cut_layer [[$cut getTechLayer] getName]
                }
            }
            puts $out [join [list via $name [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
                $cut_layer $cuts [format %.5f $area] {*}$corners] \t]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $out [join [list wire $name [[$box getTechLayer] getName] \
                    {*}[microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] \t]
            }
        }
    }
    foreach iterm [$net getITerms] {
        set transform [[$iterm getInst] getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                    continue
                }
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                puts $out [join [list pin $name [$layer getName] \
                    {*}[microns [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]] \t]
            }
        }
    }
}
close $out
