set flow_dir [file normalize flow]
source $flow_dir/settings.tcl
set corners {}
source $flow_dir/libraries.tcl

set base $::env(BASE)
set edits $::env(EDITS)
set out_dir $::env(OUT)
file mkdir $out_dir
read_db $base

set block [ord::get_db_block]
set start [clock seconds]

proc elapsed {} {
    return [format "%.1f min" [expr {([clock seconds] - $::start) / 60.0}]]
}

# Spare gates and their tie nets are dont_touch since the placement, so
# each is released for its edit and held again after it.
set touched [dict create]
set held {}

proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}

proc release {object} {
    global held
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
    }
}

proc eco_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    release $inst
    return $inst
}

proc eco_pin {name pin} {
    set iterm [[eco_instance $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $name/$pin"
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        release $net
        touch $net
    }
    return $iterm
}

proc eco_connect {name pin net_name} {
    set block [ord::get_db_block]
    set iterm [eco_pin $name $pin]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    release $net
    $iterm connect $net
    touch $net
}

proc eco_disconnect {name pin} {
    [eco_pin $name $pin] disconnect
}

set edit_count 0
set edit_file [open $edits]
while {[gets $edit_file line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    [lindex $words 0] {*}[lrange $words 1 end]
    incr edit_count
}
close $edit_file
foreach object $held {
    $object setDoNotTouch 1
}
puts "eco: $edit_count edits, [dict size $touched] nets touched, [elapsed]"

# nets left without a driver or a load would be floating wires
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        puts "eco: net $name keeps [llength [$net getITerms]] pins"
    }
}

# Only the touched nets lose their wires. The incremental global route
# finds guides for them around the routed design, and the detailed route
# wires them again.
# The base keeps no wire on nets of a port and pads alone; the router
# would wire every such net again, so they are noted here.
set unwired {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $touched [$net getName]]} {
        lappend unwired $net
    }
}

set dbu [$block getDbUnitsPerMicron]
set base_length [dict create]
source $flow_dir/route_layers.tcl
global_route -start_incremental
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    dict set base_length $name 0.0
    if {[$net getWire] ne "NULL"} {
        dict set base_length $name [expr {[[$net getWire] getLength] / double($dbu)}]
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "eco: global route done, [elapsed]"

set route_args [list -bottom_routing_layer Metal1 -top_routing_layer $signal_layer_max \
    -output_drc $out_dir/eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
puts "eco: detailed route done, [elapsed]"

# Antennas on the rerouted nets take a spare diode of the nearest group,
# at most three rounds; no cell is added.
proc spare_diodes {} {
    set diodes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_*_antennanp_* [$inst getName]] && [[$inst findITerm A] getNet] eq "NULL"} {
            lappend diodes $inst
        }
    }
    return $diodes
}

proc nearest_diode {net} {
    set best NULL
    set best_distance 1e30
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [[$iterm getInst] getLocation]
    }
    foreach diode [spare_diodes] {
        lassign [$diode getLocation] x y
        foreach point $points {
            set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
            if {$distance < $best_distance} {
                set best $diode
                set best_distance $distance
            }
        }
    }
    return $best
}

set antenna_rounds 0
set antenna_nets [check_antennas -report_file $out_dir/eco_antenna.rpt]
while {$antenna_nets > 0 && $antenna_rounds < 3} {
    incr antenna_rounds
    set report [open $out_dir/eco_antenna.rpt]
    set text [read $report]
    close $report
    set repaired 0
    foreach {- name} [regexp -all -inline -line {^\s*Net:?\s+(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![dict exists $touched $name]} {
            puts "eco: antenna on net $name, which the change did not touch"
            continue
        }
        set diode [nearest_diode $net]
        if {$diode eq "NULL"} {
            error "eco: no spare diode left for $name"
        }
        $diode setDoNotTouch 0
        [$diode findITerm A] connect $net
        $diode setDoNotTouch 1
        global_route -start_incremental
        odb::dbWire_destroy [$net getWire]
        global_route -end_incremental
        puts "eco: antenna on $name, diode [$diode getName]"
        incr repaired
    }
    if {$repaired == 0} {
        break
    }
    detailed_route {*}$route_args
    set antenna_nets [check_antennas -report_file $out_dir/eco_antenna.rpt]
}
puts "eco: antenna violations $antenna_nets after $antenna_rounds rounds, [elapsed]"

set cleared 0
foreach net $unwired {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "eco: wires of $cleared untouched nets without wire in the base removed"

detailed_route -check_only -output_drc $out_dir/eco_drc.rpt -verbose 1
set report [open $out_dir/eco_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco: DRC markers $markers"
puts "eco: wiring faults [check_wiring]"

# wire of each rerouted net before and after
set total 0.0
set added 0.0
set report [open $out_dir/eco_nets.txt w]
puts $report [format "%-60s %4s %10s %10s" net pins base_um eco_um]
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    set length 0.0
    if {[$net getWire] ne "NULL"} {
        set length [expr {[[$net getWire] getLength] / double($dbu)}]
    }
    set total [expr {$total + $length}]
    set added [expr {$added + $length - [dict get $base_length $name]}]
    puts $report [format "%-60s %4d %10.1f %10.1f" $name [llength [$net getITerms]] [dict get $base_length $name] $length]
}
close $report
puts [format "eco: %d nets rerouted, %.1f um of wire on them, %.1f um more than in the base" \
    [dict size $touched] $total $added]

write_db $out_dir/atrium.odb
write_def $out_dir/atrium.def
write_verilog -remove_cells [list bondpad_70x70 sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8] $out_dir/atrium.v
puts "eco: finished, [elapsed]"
