set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_inst [$block findInst $scan_enable_pad]
if {$scan_enable_inst eq "NULL"} {
    error "scan: no pad $scan_enable_pad"
}
set scan_enable_pin [$scan_enable_inst findITerm p2c]
set scan_enable [$scan_enable_pin getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en_core]
    $scan_enable_pin connect $scan_enable
}

# every flop of a plain kind becomes its scan twin in the same place, with the same connections;
# SCE joins the scan enable and SCD stays open for the stitcher
set swapped [dict create]
set other_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_map $master_name]} {
        if {[regexp {^sg13g2_s?df} $master_name]} {
            lappend other_flops "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster [dict get $scan_map $master_name]]

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set placed [$inst isPlaced]
    if {$placed} {
        set location [$inst getLocation]
        set orientation [$inst getOrient]
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    if {$placed} {
        $scan_inst setOrient $orientation
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus PLACED
    }
    dict incr swapped $master_name
}

if {[llength $other_flops] > 0} {
    error "scan: flops that the swap does not serve, scan flops from synthesis included: [lrange $other_flops 0 9]"
}
set total 0
dict for {master count} $swapped {
    puts "scan: $count $master -> [dict get $scan_map $master]"
    incr total $count
}
puts "scan: $total flops replaced, SCE on net [$scan_enable getName]"
