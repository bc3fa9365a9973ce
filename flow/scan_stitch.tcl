set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set corners {slow fast}
source $flow_dir/libraries.tcl

set sdc constraints/func.sdc
if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
}
set out_dir build/pnr
read_db $out_dir/3_place.odb
read_sdc $sdc
source $flow_dir/scan_paths.tcl
source $flow_dir/rc.tcl

set_timing_derate -late [expr {1.0 + $ocv_derate}]
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max

set block [ord::get_db_block]
set db [ord::get_db]

set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_high_master [$db findMaster sg13g2_tiehi]
set end_master [$db findMaster sg13g2_buf_2]
# first stages of the two-flop and reset synchronizers; each is stitched
# right ahead of its own second stage, so that no chain ends on one and its
# output keeps a single flop behind it
set sync_first_stage {\.meta(\\?\[[0-9]+\\?\])?\$|_(reset|rst)\.stages\\?\[0\\?\]\$}
set hilbert_order 10

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# clock tree (root cell) and edge of a clock net, traced back through
# buffers, inverters and clock gates to a clock pad or a clock mux
proc clock_root {net} {
    global root_cache
    set key [$net getName]
    if {[info exists root_cache($key)]} {
        return $root_cache($key)
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        set result [list none 0]
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set input ""
        switch -regexp -- $master {
            {^sg13g2_buf_} {set input A}
            {^sg13g2_inv_} {set input A}
            {^sg13g2_s?lgcp_} {set input CLK}
        }
        if {$input eq ""} {
            set result [list [$inst getName] 0]
        } else {
            lassign [clock_root [[$inst findITerm $input] getNet]] root inverted
            if {[string match sg13g2_inv_* $master]} {
                set inverted [expr {!$inverted}]
            }
            set result [list $root $inverted]
        }
    }
    set root_cache($key) $result
    return $result
}

proc hilbert_index {order x y} {
    set n [expr {1 << $order}]
    set index 0
    for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$n - 1 - $x}]
                set y [expr {$n - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc place_near {inst point} {
    lassign $point x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# a buffer at the given place takes over one load pin of a net
proc buffer_load {iterm master name point} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set buffered [odb::dbNet_create $block $name]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $iterm connect $buffered
    place_near $buffer $point
    return $buffer
}

# a flop whose reset pin is tied high, so that no clear arc reaches its
# output
proc reset_free {inst} {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL"} {
        return 1
    }
    set net [$reset getNet]
    if {$net eq "NULL"} {
        return 0
    }
    # back through buffers and inverters to a tie cell
    set inverted 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set inverted [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
            set net [[$inst findITerm A] getNet]
            if {$net eq "NULL"} {
                return 0
            }
            continue
        }
        return [expr {($master eq "sg13g2_tiehi" && !$inverted) || ($master eq "sg13g2_tielo" && $inverted)}]
    }
}

# scan flops, their clock trees and edges
set flops {}
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL"} {
        continue
    }
    if {[$scan_input getNet] ne "NULL"} {
        error "scan: [$inst getName]/SCD is already connected"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "scan: [$inst getName] has no clock"
    }
    lassign [clock_root $clock_net] root falling
    set name [$inst getName]
    set tree($name) $root
    set edge($name) $falling
    lappend flops $inst
}
set flop_count [llength $flops]
# the clock port behind each tree root, for the chain report
set clock_names [dict create]
foreach root [lsort -unique [lmap {name root} [array get tree] {set root}]] {
    set inst [$block findInst $root]
    set input [expr {[$inst findITerm A0] ne "NULL" ? "A0" : ""}]
    while {$input ne ""} {
        set inst [[driver_of [[$inst findITerm $input] getNet]] getInst]
        set input [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? "A" : ""}]
    }
    dict set clock_names $root [regsub {^u_pad_} [$inst getName] {}]
}

set tree_sizes [dict create]
foreach {name root} [array get tree] {
    dict incr tree_sizes "[dict get $clock_names $root] [expr {$edge($name) ? {falling} : {rising}}]"
}
dict for {key count} $tree_sizes {
    puts "scan: tree $key: $count flops"
}

# synchronizer pairs are stitched as one unit at the first stage's place
set follower [dict create]
set led {}
foreach inst $flops {
    set name [$inst getName]
    if {![regexp $sync_first_stage $name]} {
        continue
    }
    set frontier [list [[$inst findITerm Q] getNet]]
    set second ""
    while {[llength $frontier] > 0 && $second eq ""} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "D" && [$load findITerm SCD] ne "NULL"} {
                set second $load
                break
            }
            if {[regexp {^sg13g2_buf_} [[$load getMaster] getName]]} {
                lappend frontier [[$load findITerm X] getNet]
            }
        }
    }
    if {$second eq ""} {
        error "scan: no second stage behind synchronizer $name"
    }
    dict set follower $name $second
    lappend led [$second getName]
}
puts "scan: [dict size $follower] synchronizer first stages stitched ahead of their second stage"

# units along a Hilbert curve over the core, mirrored so that it starts and
# ends on the north edge next to the scan pads
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_side [expr {max([$core dx], [$core dy])}]
set cells [expr {1 << $hilbert_order}]
set units {}
set led [lsort $led]
foreach inst $flops {
    set name [$inst getName]
    if {[lsearch -exact -sorted $led $name] >= 0} {
        continue
    }
    set members [list $inst]
    if {[dict exists $follower $name]} {
        lappend members [dict get $follower $name]
    }
    lassign [center $inst] x y
    set grid_x [expr {min($cells - 1, int(double($x - $core_x) / $core_side * $cells))}]
    set grid_y [expr {$cells - 1 - min($cells - 1, int(double($y - $core_y) / $core_side * $cells))}]
    lappend units [list [hilbert_index $hilbert_order $grid_x $grid_y] $members]
}
set units [lsort -integer -index 0 $units]

# cut the curve into chains of equal length; the last piece, in the
# north-east, goes to chain 0 whose pad is the easternmost
set chains {}
set piece {}
set taken 0
set piece_index 0
foreach unit $units {
    set members [lindex $unit 1]
    lappend piece $members
    incr taken [llength $members]
    set goal [expr {round(double($flop_count) * ($piece_index + 1) / $scan_chains)}]
    if {$taken >= $goal && $piece_index < $scan_chains - 1} {
        lappend chains $piece
        set piece {}
        incr piece_index
    }
}
lappend chains $piece
set chains [lreverse $chains]

# stitch each chain: clock trees in turn, falling-edge flops at the head of
# their tree's segment, a lockup latch where the tree changes between two
# rising-edge flops
set tails [dict create]
foreach inst [$block getInsts] {
    if {[regexp {u_scan_tail_([0-9]+)$} [$inst getName] -> chain]} {
        dict set tails $chain $inst
    }
}

set report [open $out_dir/scan_chains.txt w]
set lockups 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set head_pad [$block findInst u_pad_link_in_data_$chain]
    set head_net [[$head_pad findITerm p2c] getNet]
    set tail_inst [dict get $tails $chain]
    set tail [$tail_inst getName]

    set piece [lindex $chains $chain]
    lassign [center [lindex $piece 0 0]] first_x first_y
    lassign [center [lindex $piece end 0]] last_x last_y
    lassign [center $head_pad] pad_x pad_y
    if {hypot($last_x - $pad_x, $last_y - $pad_y) < hypot($first_x - $pad_x, $first_y - $pad_y)} {
        set piece [lreverse $piece]
    }

    set segments [dict create]
    foreach members $piece {
        set lead [[lindex $members 0] getName]
        set key "$tree($lead) [expr {$edge($lead) ? 0 : 1}]"
        dict lappend segments $key $members
    }
    set keys {}
    foreach root [lsort -unique [lmap key [dict keys $segments] {lindex $key 0}]] {
        foreach polarity {0 1} {
            if {[dict exists $segments "$root $polarity"]} {
                lappend keys "$root $polarity"
            }
        }
    }
    # A rising segment (polarity 1) followed by another tree's rising
    # segment ends on a lockup latch. Its
    # last flop is one whose reset pin is tied, the one nearest the end of
    # the segment, so that no reset reaches the latch through a clear arc
    # and the latch stays off every path that crosses between the clocks.
    for {set index 0} {$index < [llength $keys] - 1} {incr index} {
        set key [lindex $keys $index]
        set next [lindex $keys $index+1]
        if {[lindex $key 1] != 1 || [lindex $next 1] != 1} {
            continue
        }
        set members_list [dict get $segments $key]
        if {[reset_free [lindex $members_list end end]]} {
            continue
        }
        set found -1
        for {set position [expr {[llength $members_list] - 2}]} {$position >= 0} {incr position -1} {
            if {[reset_free [lindex $members_list $position end]]} {
                set found $position
                break
            }
        }
        if {$found < 0} {
            error "scan: chain $chain, tree [lindex $key 0]: no flop with a tied reset to end the segment ahead of a lockup latch"
        }
        set unit [lindex $members_list $found]
        dict set segments $key [concat [lreplace $members_list $found $found] [list $unit]]
        puts "scan: chain $chain: [[lindex $unit end] getName] moved to the end of its segment, [expr {[llength $members_list] - 1 - $found}] units from it"
    }
    set order {}
    foreach key $keys {
        foreach members [dict get $segments $key] {
            lappend order {*}$members
        }
    }

    puts $report "chain $chain scan_in [$head_pad getName] scan_out $tail length [llength $order]"
    set previous ""
    set chain_lockups 0
    set source_net $head_net
    foreach inst $order {
        set name [$inst getName]
        if {$previous ne ""} {
            set previous_name [$previous getName]
            set source_net [output_net $previous Q scan_${chain}_[llength $lengths]_$previous_name]
            if {$tree($previous_name) ne $tree($name) && !$edge($previous_name) && !$edge($name)} {
                incr chain_lockups
                set latch_name scan_lockup_${chain}_$chain_lockups
                set latch [odb::dbInst_create $block $lockup_master $latch_name]
                set tie [odb::dbInst_create $block $tie_high_master ${latch_name}_tie]
                set tie_net [odb::dbNet_create $block ${latch_name}_high]
                set latch_net [odb::dbNet_create $block ${latch_name}_out]
                [$latch findITerm D] connect $source_net
                [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
                [$tie findITerm L_HI] connect $tie_net
                [$latch findITerm RESET_B] connect $tie_net
                [$latch findITerm Q] connect $latch_net
                place_near $latch [center $previous]
                place_near $tie [center $previous]
                set source_net $latch_net
                puts $report "lockup $latch_name [dict get $clock_names $tree($previous_name)] low"
            }
        }
        [$inst findITerm SCD] connect $source_net
        puts $report "[string map {\\ {}} $name] [dict get $clock_names $tree($name)] [expr {$edge($name) ? {falling} : {rising}}]"
        set previous $inst
    }

    # the tail buffer's tie goes, and the last flop drives it
    set tail_input [$tail_inst findITerm A]
    set tie_net [$tail_input getNet]
    $tail_inst setDoNotTouch 0
    $tail_input disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie_inst [[lindex [$tie_net getITerms] 0] getInst]
        set supplies {}
        foreach iterm [$tie_inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net isDoNotTouch]} {
                lappend supplies $net
                $net setDoNotTouch 0
            }
        }
        odb::dbInst_destroy $tie_inst
        odb::dbNet_destroy $tie_net
        foreach net $supplies {
            $net setDoNotTouch 1
        }
    }
    $tail_input connect [output_net $previous Q scan_${chain}_last]

    # the long wires from the scan pad and to the tail get buffers of their
    # own, so that neither the link input nor the last flop's logic sees them
    set core_box [$block getCoreArea]
    set head_point [list [expr {min(max($pad_x, [$core_box xMin]), [$core_box xMax])}] \
        [expr {min(max($pad_y, [$core_box yMin]), [$core_box yMax])}]]
    buffer_load [[lindex $order 0] findITerm SCD] $end_master scan_head_$chain $head_point
    buffer_load $tail_input $end_master scan_tail_drive_$chain [center $previous]
    $tail_inst setDoNotTouch 1

    incr lockups $chain_lockups
    lappend lengths [llength $order]
    puts "scan: chain $chain [llength $order] flops, $chain_lockups lockup latches, head [$head_pad getName], first [[lindex $order 0] getName], last [$previous getName]"
}
close $report
puts "scan: chain lengths $lengths, [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}] apart, $lockups lockup latches"

estimate_parasitics -placement
repair_design
source $flow_dir/bands.tcl
puts "bands: [join_bands] placed cells joined"
detailed_placement
check_placement -verbose

source $flow_dir/supplies.tcl

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $out_dir/4_scan.odb
