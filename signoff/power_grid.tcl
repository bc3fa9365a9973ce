# a DEF for OpenROAD, which cannot read the router's database
if {[file extension $::env(DESIGN)] eq ".def"} {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_def $::env(DESIGN)
} else {
    read_db $::env(DESIGN)
}

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set net_name $::env(NET)
set net [$block findNet $net_name]
if {$net eq "NULL"} {
    error "power grid: no net $net_name"
}

# supplies
foreach other [$block getNets] {
    switch [$other getSigType] {
        POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(VOLTS) }
        GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
}

# instance powers; the database escapes the brackets and dollar signs that the table leaves plain
set watts [dict create]
set stream [open $::env(POWERS)]
while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
        error "power grid: unparsed line in $::env(POWERS): $line"
    }
    dict set watts [lindex $fields 0] [lindex $fields 1]
}
close $stream

set fed 0
set unfed 0
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $watts $name]} {
        incr unfed
        continue
    }
    set power [dict get $watts $name]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    dict unset watts $name
    incr fed
    set total [expr {$total + $power}]
}
if {[dict size $watts] > 0} {
    error "power grid: [dict size $watts] instances of $::env(POWERS) are not in the database, [lindex [dict keys $watts] 0] first"
}
puts [format "power grid: %s %d instances, %.3f mW, %d without a power" $net_name $fed [expr {$total * 1e3}] $unfed]

# feed points on the supply pads' straps, each as large as the pad's pin there
set stream [open $::env(SOURCES)]
set text [read $stream]
close $stream
if {![regexp "\n$net_name = (\[^\n\]*)" $text -> points]} {
    error "power grid: $::env(SOURCES) has no line for $net_name"
}
set source_volts [expr {[$net getSigType] eq "GROUND" ? 0 : $::env(VOLTS)}]
set sources [open $::env(OUT_DIR)/$net_name.vsrc w]
set count 0
foreach {all layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $points] {
    set size 0
    foreach pin [[$block findBTerm $net_name] getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq $layer &&
                    $x * $micron > [$box xMin] && $x * $micron < [$box xMax] &&
                    $y * $micron > [$box yMin] && $y * $micron < [$box yMax]} {
                set size [expr {min([$box getDX], [$box getDY]) / $micron}]
            }
        }
    }
    if {$size == 0} {
        error "power grid: the $net_name source at $x $y lies on no pin of the net"
    }
    puts $sources "$x, $y, $size, $source_volts"
    incr count
}
close $sources
if {$count == 0} {
    error "power grid: no sources for $net_name in $::env(SOURCES)"
}
puts "power grid: $net_name fed at $count points"

analyze_power_grid -net $net_name -vsrc $::env(OUT_DIR)/$net_name.vsrc \
    -voltage_file $::env(OUT_DIR)/$net_name.voltage.csv \
    -enable_em -em_outfile $::env(OUT_DIR)/$net_name.current.csv
puts "power grid: $net_name done"
