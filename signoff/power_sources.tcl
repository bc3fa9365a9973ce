read_db $::env(DESIGN)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Each core supply pad feeds the grid through its strap, and the net's
# TopMetal2 wire over the pad carries the port. The feed point is the
# centre of that port on the wire.
proc on_wire {net layer x y} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer &&
                    $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}

set lines {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set points {}
    foreach pin [[$block findBTerm $name] getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {![on_wire $net $layer $x $y]} {
                error "power sources: the $name pin at [expr {$x / $micron}] [expr {$y / $micron}] is on no wire of its net"
            }
            lappend points [format {["%s", %.3f, %.3f]} $layer [expr {$x / $micron}] [expr {$y / $micron}]]
        }
    }
    if {[llength $points] == 0} {
        error "power sources: $name has no pins"
    }
    lappend lines "$name = \[[join $points {, }]\]"
    puts "power sources: $name at [llength $points] pads"
}

set out [open $::env(OUT) w]
puts $out "# feed points of the core supplies, one on each supply pad's strap; written by signoff/power_sources.tcl"
puts $out {[power.sources]}
puts $out [join $lines \n]
close $out
