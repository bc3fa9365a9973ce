set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set corners {}
source $flow_dir/libraries.tcl

set design build/pnr/8_eco.odb
if {[info exists ::env(DESIGN)]} {
    set design $::env(DESIGN)
}
set out_dir build/layout
file mkdir $out_dir
read_db $design

set block [ord::get_db_block]

# Bond pads sit outside the pads' bond edges, in the 70 um that the
# floorplan keeps between the pad ring and the seal ring, each centred on
# its pad and joined to the net of the pad's bond-edge pin
set bond_pad bondpad_70x70
set bond_master [[ord::get_db] findMaster $bond_pad]
set bond_size [$bond_master getWidth]
set half [expr {$bond_size / 2}]

proc bond_edge_net {pad} {
    foreach iterm [$pad getITerms] {
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "TopMetal2" && [$box yMin] == 0} {
                    return [$iterm getNet]
                }
            }
        }
    }
    error "pad [$pad getName] has no pin on its bond edge"
}

set die [$block getDieArea]
set die_center [expr {([$die xMin] + [$die xMax]) / 2}]
set bond_pads 0
foreach pad [$block getInsts] {
    if {![[$pad getMaster] isPad] || ![string match u_pad_* [$pad getName]]} {
        continue
    }
    set box [$pad getBBox]
    set x_center [expr {([$box xMin] + [$box xMax]) / 2}]
    set y_center [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box dx] < [$box dy]} {
        set x [expr {$x_center - $half}]
        set y [expr {$y_center < $die_center ? [$box yMin] - $bond_size : [$box yMax]}]
    } else {
        set x [expr {$x_center < $die_center ? [$box xMin] - $bond_size : [$box xMax]}]
        set y [expr {$y_center - $half}]
    }
    set bond [odb::dbInst_create $block $bond_master bond_[$pad getName]]
    $bond setOrient [$pad getOrient]
    $bond setLocation $x $y
    $bond setPlacementStatus FIRM
    set net [bond_edge_net $pad]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set bond_pin [$bond findITerm pad]
    $bond_pin connect $net
    if {[$net isSpecial]} {
        $bond_pin setSpecial
    }
    $net setDoNotTouch $held
    incr bond_pads
}
puts "finish: $bond_pads bond pads"

# The pad supplies reach the chip only at their bond pads, so each of their
# bond pads carries a port pin.
foreach name {IOVDD IOVSS} {
    set net [$block findNet $name]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        set port [odb::dbBTerm_create $net $name]
        $port setSigType [expr {$name eq "IOVDD" ? "POWER" : "GROUND"}]
        $port setIoType INOUT
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $bond_pad} {
            continue
        }
        set box [$inst getBBox]
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal2] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
    }
}


# The clock and fanout trees name each buffer's output net after the
# buffer. A Verilog netlist cannot hold a wire and an instance of one name,
# so these nets take a suffix.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
            error "finish: cannot rename net $name"
        }
        incr renamed
    }
}
puts "finish: $renamed nets renamed apart from their instances"

# views for sign-off and the own checks; the netlist leaves out cells
# without function
# the metal options' straps, and their boxes, which the fill leaves empty
source $flow_dir/metal_options.tcl
puts "finish: metal option straps [draw_straps]"
set keep_out [open $out_dir/fill_keep_out.txt w]
foreach box [strap_keep_outs] {
    puts $keep_out [join [lmap value $box {format %.3f $value}] " "]
}
close $keep_out

write_db $out_dir/atrium.odb
write_def $out_dir/atrium.def
write_verilog -remove_cells [list $bond_pad sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8] $out_dir/atrium.v
