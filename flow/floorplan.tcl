set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

set netlist build/synth/atrium.v
if {[info exists ::env(NETLIST)]} {
    set netlist $::env(NETLIST)
}
set out_dir build/pnr
file mkdir $out_dir

read_verilog $netlist
link_design $top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# core size from the netlist
set cell_area 0.0
set cell_count 0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq $sram_master} {
        lappend srams $inst
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
if {[llength $srams] != 9} {
    error "expected 9 instances of $sram_master, found [llength $srams]"
}
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [microns [$sram_master_db getWidth]]
set sram_height [microns [$sram_master_db getHeight]]
set sram_area [expr {9 * $sram_width * $sram_height}]

# the core side is a whole number of site columns and of rows
set site_width 0.48
set row_height 3.78
set core_step 30.24
set core_needed [expr {sqrt(($cell_area + $sram_area) / $core_utilization)}]
if {abs([snap $core_needed $core_step] - $core_side) > 0.01} {
    puts "floorplan: the netlist alone would size the core at [format %.2f [snap $core_needed $core_step]] um;\
        it stays at [format %.2f $core_side] um"
}
if {($cell_area + $sram_area) / ($core_side * $core_side) > $core_utilization + $core_utilization_slack} {
    error "floorplan: [format %.0f $cell_area] um2 of cells fill the fixed core of [format %.2f $core_side] um past\
        [format %.1f [expr {100 * ($core_utilization + $core_utilization_slack)}]] %"
}
set die_side [expr {ceil($core_side + 2 * ($core_to_pads + $pad_depth + $bond_and_seal))}]
set core_x0 [snap [expr {($die_side - $core_side) / 2}] $site_width]
set core_y0 [snap [expr {($die_side - $core_side) / 2}] $row_height]
set start_utilization [expr {($cell_area + $sram_area) / ($core_side * $core_side)}]

puts "floorplan: standard cells $cell_count, [format %.0f $cell_area] um2"
puts "floorplan: SRAMs 9 x [format %.2f $sram_width] x [format %.2f $sram_height] = [format %.0f $sram_area] um2"
puts "floorplan: core side sqrt(([format %.0f $cell_area] + [format %.0f $sram_area]) / $core_utilization) =\
    [format %.1f $core_needed] um, held at [format %.2f $core_side] um, utilization\
    [format %.1f [expr {100 * $start_utilization}]] %"
puts "floorplan: die side [format %.2f $core_side] + 2 x ($core_to_pads + $pad_depth + $bond_and_seal) =\
    [format %.0f $die_side] um"

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_side}] [expr {$core_y0 + $core_side}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# pad ring
source $flow_dir/supplies.tcl

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite -offset $bond_and_seal

set side_start [expr {$bond_and_seal + $pad_depth}]
set side_length [expr {$die_side - 2 * $side_start}]
foreach {row pads} [list IO_WEST $pads_west IO_SOUTH $pads_south IO_EAST $pads_east IO_NORTH $pads_north] {
    set pitch [expr {$side_length / [llength $pads]}]
    set index 0
    foreach pad $pads {
        if {[$block findInst $pad] eq "NULL"} {
            error "pad $pad is not in the netlist"
        }
        set location [expr {round($side_start + ($index + 0.5) * $pitch - $pad_width / 2)}]
        place_pad -row $row -location $location $pad
        incr index
    }
    puts "floorplan: [llength $pads] pads on $row at a pitch of [format %.1f $pitch] um"
}

place_corners $pad_corner
foreach row {IO_WEST IO_SOUTH IO_EAST IO_NORTH} {
    place_io_fill -row $row {*}$pad_fillers
}
connect_by_abutment
remove_io_rows

# ports sit on the bond edges of their pads, on the highest signal layer
set port_layer [[ord::get_db_tech] findLayer $signal_layer_max]
foreach port [$block getBTerms] {
    set bond_edge ""
    foreach iterm [[$port getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad] && [[$iterm getMTerm] getName] eq "pad"} {
            set bond_edge [$iterm getBBox]
        }
    }
    if {$bond_edge eq ""} {
        error "port [$port getName] reaches no pad"
    }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $port_layer \
        [$bond_edge xMin] [$bond_edge yMin] [$bond_edge xMax] [$bond_edge yMax]
    $pin setPlacementStatus FIRM
}

set unplaced_pads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad] && ![$inst isPlaced]} {
        lappend unplaced_pads [$inst getName]
    }
}
if {[llength $unplaced_pads] > 0} {
    error "pads missing from the pad order: $unplaced_pads"
}

# SRAM tiles, in core coordinates
set right_column [expr {$core_side - $east_column - $sram_column}]
set middle_column [expr {$right_column - $west_band - $sram_column}]
set band_height [expr {($core_side - $south_band - $north_strip - $sram_channel - 4 * $sram_height) / 2}]
if {$band_height < $min_band_height || $middle_column < $min_middle_column} {
    error "core of [format %.2f $core_side] um leaves channel bands of [format %.1f $band_height] um\
        and a middle column of [format %.1f $middle_column] um"
}
set lower_a $south_band
set lower_b [expr {$lower_a + $sram_height + $band_height}]
set upper_a [expr {$lower_b + $sram_height + $sram_channel}]
set upper_b [expr {$upper_a + $sram_height + $band_height}]
set record_y [expr {$core_side - $sram_height}]

puts "floorplan: columns x = $west_band and [format %.2f $right_column], middle column\
    [format %.1f $middle_column] um, east column $east_column um"
puts "floorplan: channel bands [format %.1f $band_height] um tall, SRAM rows at y =\
    [format %.1f $lower_a] [format %.1f $lower_b] [format %.1f $upper_a] [format %.1f $upper_b],\
    record SRAM at y = [format %.1f $record_y]"

# channel n: column, SRAM A row, SRAM B row
set tiles [dict create \
    0 [list $west_band $upper_a $upper_b] \
    1 [list $west_band $lower_a $lower_b] \
    2 [list $right_column $lower_a $lower_b] \
    3 [list $right_column $upper_a $upper_b]]

set placed_srams {}
foreach inst $srams {
    set name [$inst getName]
    if {[regexp {u_ch([0-3])\W.*u_deconv\W} $name -> channel]} {
        lassign [dict get $tiles $channel] x y_a y_b
        set location [list $x $y_a]
        set orientation MX
    } elseif {[regexp {u_ch([0-3])\W.*u_residual\W} $name -> channel]} {
        lassign [dict get $tiles $channel] x y_a y_b
        set location [list $x $y_b]
        set orientation R0
    } elseif {[regexp {u_records\W.*u_fifo_ram\W} $name]} {
        set location [list $west_band $record_y]
        set orientation R0
    } else {
        error "SRAM $name has no place in the floorplan"
    }
    lassign $location x y
    set x [snap [expr {$core_x0 + $x}] $site_width]
    set y [expr {$core_y0 + [snap $y $row_height]}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    lappend placed_srams $name
    puts "floorplan: $name at ([format %.2f $x], [format %.2f $y]) $orientation"
}
if {[llength [lsort -unique $placed_srams]] != 9} {
    error "SRAM names do not give nine distinct places"
}

# keep-outs
set halo [expr {round($sram_halo * $dbu)}]
foreach inst $srams {
    odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# rows between back-to-back SRAMs stay empty, and their mouths are kept light
set channel_y0 [expr {$core_y0 + [snap $lower_b $row_height] + $sram_height}]
set channel_y1 [expr {$core_y0 + [snap $upper_a $row_height]}]
set mouths {}
foreach column [list $west_band $right_column] {
    set x0 [snap [expr {$core_x0 + $column}] $site_width]
    set x1 [expr {$x0 + $sram_width}]
    odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($channel_y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($channel_y1 * $dbu)}]
    lappend mouths [list [expr {$x0 - $sram_halo - $mouth_depth}] [expr {$x0 - $sram_halo}]]
    lappend mouths [list [expr {$x1 + $sram_halo}] [expr {$x1 + $sram_halo + $mouth_depth}]]
}
set mouth_y0 [expr {$channel_y0 - $sram_halo}]
set mouth_y1 [expr {$channel_y1 + $sram_halo}]
foreach mouth $mouths {
    lassign $mouth x0 x1
    set x0 [expr {max($x0, $core_x0)}]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($mouth_y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($mouth_y1 * $dbu)}]]
    $blockage setSoft
}

set_routing_layers -signal $signal_layer_min-$signal_layer_max

# record of the derivation for the checks
set record [open $out_dir/floorplan.json w]
puts $record "{"
puts $record "  \"netlist\": \"$netlist\","
puts $record "  \"cell_area_um2\": [format %.2f $cell_area],"
puts $record "  \"cell_count\": $cell_count,"
puts $record "  \"sram_area_um2\": [format %.2f $sram_area],"
puts $record "  \"core_side_um\": [format %.2f $core_side],"
puts $record "  \"die_side_um\": [format %.2f $die_side],"
puts $record "  \"start_utilization\": [format %.4f $start_utilization],"
puts $record "  \"band_height_um\": [format %.2f $band_height],"
puts $record "  \"middle_column_um\": [format %.2f $middle_column],"
puts $record "  \"signal_layers\": \[\"$signal_layer_min\", \"$signal_layer_max\"\]"
puts $record "}"
close $record

source $flow_dir/scan.tcl

write_db $out_dir/1_floorplan.odb
