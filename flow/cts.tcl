set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set corners {slow fast}
source $flow_dir/libraries.tcl

set sdc constraints/func.sdc
if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
}
set shift_sdc constraints/shift.sdc
if {[info exists ::env(SHIFT_SDC)]} {
    set shift_sdc $::env(SHIFT_SDC)
}
set capture_sdc constraints/capture.sdc
if {[info exists ::env(CAPTURE_SDC)]} {
    set capture_sdc $::env(CAPTURE_SDC)
}
set out_dir build/pnr
read_db $out_dir/4_scan.odb
read_sdc $sdc
source $flow_dir/scan_paths.tcl
source $flow_dir/rc.tcl
source $flow_dir/bands.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 1]
        incr y [lindex $point 2]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc place_at {inst point} {
    lassign $point x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# split points {iterm x y} by location into groups of at most size
proc cluster {points size} {
    if {[llength $points] <= $size} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [cluster [lrange $sorted 0 $half-1] $size] [cluster [lrange $sorted $half end] $size]]
}

# buffer tree of fanout_limit from a net to its sinks, levels built bottom up
proc build_tree {net sinks prefix} {
    global db block fanout_limit
    set masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
    set points {}
    foreach iterm $sinks {
        lassign [center [$iterm getInst]] x y
        lappend points [list $iterm $x $y]
    }
    set level 0
    set buffers 0
    while {[llength $points] > $fanout_limit} {
        incr level
        set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters]) - 1}]]]
        set next {}
        set index 0
        foreach group [cluster $points $fanout_limit] {
            incr index
            set name ${prefix}_${level}_$index
            set buffer [odb::dbInst_create $block $master $name]
            set buffered [odb::dbNet_create $block $name]
            [$buffer findITerm X] connect $buffered
            foreach point $group {
                [lindex $point 0] connect $buffered
            }
            set location [centroid $group]
            place_at $buffer $location
            lappend next [list [$buffer findITerm A] {*}$location]
            incr buffers
        }
        set points $next
    }
    foreach point $points {
        [lindex $point 0] connect $net
    }
    return [list $level $buffers]
}

# a constant gets a tie cell for each group of fanout_limit pins
proc build_ties {sinks master prefix} {
    global block fanout_limit
    set points {}
    foreach iterm $sinks {
        lassign [center [$iterm getInst]] x y
        lappend points [list $iterm $x $y]
    }
    set index 0
    foreach group [cluster $points $fanout_limit] {
        incr index
        set tie [odb::dbInst_create $block $master ${prefix}_$index]
        set tied [odb::dbNet_create $block ${prefix}_$index]
        [output_of $tie] connect $tied
        foreach point $group {
            [lindex $point 0] connect $tied
        }
        place_at $tie [centroid $group]
    }
    return $index
}

# buffers and inverters from a root net, and the pins that they feed with their polarity
proc repeater_network {root} {
    set cells {}
    set sinks {}
    set frontier [list [list $root 0]]
    while {[llength $frontier] > 0} {
        lassign [lindex $frontier end] net inverted
        set frontier [lrange $frontier 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                lappend cells $inst
                set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
                lappend frontier [list [[output_of $inst] getNet] [expr {$inverted ^ $flip}]]
            } else {
                lappend sinks [list $iterm $inverted]
            }
        }
    }
    return [list $cells $sinks]
}

proc root_of {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# supply nets carry dont_touch from placement; edits below need them open
set supply_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net isDoNotTouch]} {
        lappend supply_nets $net
        $net setDoNotTouch 0
    }
}

# reset, scan enable and test mode nets: the placer's repair left them as
# chains of repeaters; each is rebuilt as a tree of fanout_limit by location,
# and the constant that ties off flops without a reset as local tie cells
set roots {}
foreach inst [$block getInsts] {
    foreach pin {RESET_B SCE} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set root [root_of [$iterm getNet]]
        if {[driver_of $root] ne "NULL"} {
            lappend roots [$root getName]
        }
    }
}
set tree_index 0
foreach root_name [lsort -unique $roots] {
    set root [$block findNet $root_name]
    lassign [repeater_network $root] cells sinks
    if {[llength $sinks] <= $fanout_limit && [llength $cells] == 0} {
        continue
    }
    set driver [driver_of $root]
    set driver_inst [$driver getInst]
    set constant [string match sg13g2_tie* [[$driver_inst getMaster] getName]]

    set old_nets {}
    foreach cell $cells {
        lappend old_nets [[output_of $cell] getNet]
    }
    foreach cell $cells {
        odb::dbInst_destroy $cell
    }
    foreach net $old_nets {
        foreach iterm [$net getITerms] {
            $iterm disconnect
        }
        odb::dbNet_destroy $net
    }
    set kept {}
    set inverted {}
    foreach sink $sinks {
        lassign $sink iterm polarity
        $iterm disconnect
        if {$polarity} {
            lappend inverted $iterm
        } else {
            lappend kept $iterm
        }
    }

    incr tree_index
    set prefix fanout_tree_$tree_index
    if {$constant} {
        set high [string match sg13g2_tiehi* [[$driver_inst getMaster] getName]]
        set same [$db findMaster [expr {$high ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
        set opposite [$db findMaster [expr {$high ? "sg13g2_tielo" : "sg13g2_tiehi"}]]
        set ties [build_ties $kept $same ${prefix}_tie]
        if {[llength $inverted] > 0} {
            incr ties [build_ties $inverted $opposite ${prefix}_inverse_tie]
        }
        puts "fanout: $root_name constant from [$driver_inst getName], [llength $sinks] pins on $ties tie cells, [llength $cells] repeaters removed"
        odb::dbInst_destroy $driver_inst
        odb::dbNet_destroy $root
        continue
    }
    lassign [build_tree $root $kept $prefix] levels buffers
    if {[llength $inverted] > 0} {
        set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_4] ${prefix}_inverse]
        set inverse_net [odb::dbNet_create $block ${prefix}_inverse]
        [$inverter findITerm A] connect $root
        [$inverter findITerm Y] connect $inverse_net
        place_at $inverter [center $driver_inst]
        lassign [build_tree $inverse_net $inverted ${prefix}_inverse] inverse_levels inverse_buffers
        set levels [expr {max($levels, $inverse_levels + 1)}]
        incr buffers [expr {$inverse_buffers + 1}]
    }
    puts "fanout: $root_name from [pin_name $driver], [llength $sinks] pins ([llength $inverted] inverted), $levels levels, $buffers buffers in place of [llength $cells] repeaters"
}

estimate_parasitics -placement
repair_design
puts "bands: [join_bands] placed cells joined"
detailed_placement

# clock roots: each clock pad, or the clock mux behind it
proc clock_root {pad} {
    set pad_net [[[[ord::get_db_block] findInst $pad] findITerm p2c] getNet]
    set net $pad_net
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return $pad_net
        }
        set inst [[lindex $loads 0] getInst]
        if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
            return [[output_of $inst] getNet]
        }
        if {![is_repeater $inst]} {
            return $pad_net
        }
        set net [[output_of $inst] getNet]
    }
}

set clock_pads {core_clk u_pad_core_clk adc_clk u_pad_adc_clk link_clk u_pad_link_clk}
set clock_roots [dict create]
dict for {clock pad} $clock_pads {
    dict set clock_roots $clock [clock_root $pad]
}
set core_root [dict get $clock_roots core_clk]
set adc_branches [split_band_clock [dict get $clock_roots adc_clk]]

# the SRAM clock pins and the test inputs of the clock muxes leave the core
# tree while it is built, and get trees of their own afterwards
set held [dict create]
foreach iterm [$core_root getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] getName] eq $sram_master} {
        dict lappend held [$inst getName] $iterm
    } elseif {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && $pin eq "A1"} {
        dict lappend held [$inst getName] $iterm
    }
}
dict for {owner pins} $held {
    foreach iterm $pins {
        $iterm disconnect
    }
}
puts "cts: [dict size $held] clock loads held off the core tree"

# the inverters at a clock root that feed falling-edge registers leave it
# too; their branch is built on its own, so that it can be set apart from
# the rising-edge tree (copies of one inverter would each need that)
set heads [dict create]
dict for {clock root} $clock_roots {
    foreach iterm [$root getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
            dict set heads $inst $root
            $iterm disconnect
        }
    }
}
puts "cts: [dict size $heads] falling-edge branches held off their trees"

clock_tree_synthesis -sink_clustering_size $fanout_limit -apply_ndr none
set_propagated_clock [all_clocks]
puts "bands: [pull_into_bands] adc_clk cells moved into the bands"

# a band branch that the tree builder left whole is built with the groups below
set band_nets {}
foreach net $adc_branches {
    if {[llength [$net getITerms]] > $fanout_limit + 1} {
        lappend band_nets [$net getName]
    }
}
puts "bands: [llength $band_nets] adc_clk branches left for the second tree build"

# clock network below a root: its nets, and the pins that end it, with their
# polarity and whether a clock gate lies on the way
proc clock_network {root} {
    set nets {}
    set sinks {}
    set frontier [list [list $root 0 0]]
    while {[llength $frontier] > 0} {
        lassign [lindex $frontier end] net inverted gated
        set frontier [lrange $frontier 0 end-1]
        lappend nets [list $net $inverted $gated]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_repeater $inst]} {
                set flip [string match sg13g2_inv_* $master]
                lappend frontier [list [[output_of $inst] getNet] [expr {$inverted ^ $flip}] $gated]
            } elseif {[string match sg13g2_*lgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend frontier [list [[$inst findITerm GCLK] getNet] $inverted 1]
            } elseif {[string match sg13g2_mux2_* $master] && [[$iterm getMTerm] getName] eq "A0"} {
                lappend frontier [list [[output_of $inst] getNet] $inverted $gated]
            } else {
                lappend sinks [list $iterm $inverted $gated]
            }
        }
    }
    return [list $nets $sinks]
}

proc sta_pin {iterm} {
    return [get_pins [pin_name $iterm]]
}

proc mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

# latest (slow) and earliest (fast) clock arrival at the register and
# macro clock pins of each clock, the falling edge counted from its own edge
proc clock_latencies {} {
    global falling_pins
    set result [dict create]
    foreach pin [get_pins {*/CLK */GATE_N */A_CLK}] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            continue
        }
        set clock [lindex $clocks 0]
        set name [get_full_name $pin]
        set offset 0.0
        set edge rising
        if {[dict exists $falling_pins $name]} {
            set offset [expr {[get_property $clock period] / 2.0}]
            set edge falling
        }
        set kind [expr {[string match */A_CLK $name] ? "macro" : "register"}]
        dict lappend result [get_name $clock] [list $name $kind $edge \
            [expr {[get_property $pin arrival_max_rise] - $offset}] \
            [expr {[get_property $pin arrival_min_rise] - $offset}]]
    }
    return $result
}

proc latency_summary {latencies clock kind {edge *}} {
    set slow {}
    set fast {}
    foreach entry [dict get $latencies $clock] {
        lassign $entry name entry_kind entry_edge late early
        if {$entry_kind eq $kind && [string match $edge $entry_edge]} {
            lappend slow $late
            lappend fast $early
        }
    }
    if {[llength $slow] == 0} {
        return {}
    }
    return [list [llength $slow] \
        [tcl::mathfunc::min {*}$slow] [mean $slow] [tcl::mathfunc::max {*}$slow] \
        [tcl::mathfunc::min {*}$fast] [mean $fast] [tcl::mathfunc::max {*}$fast]]
}

proc format_summary {summary} {
    lassign $summary count slow_min slow_mean slow_max fast_min fast_mean fast_max
    return [format "%d pins, slow %.3f to %.3f (mean %.3f), fast %.3f to %.3f (mean %.3f) ns" \
        $count $slow_min $slow_max $slow_mean $fast_min $fast_max $fast_mean]
}

proc find_falling_pins {} {
    global falling_pins clock_pads block
    set falling_pins [dict create]
    dict for {clock pad} $clock_pads {
        lassign [clock_network [[[$block findInst $pad] findITerm p2c] getNet]] nets sinks
        foreach sink $sinks {
            if {[lindex $sink 1]} {
                dict set falling_pins [plain_name [pin_name [lindex $sink 0]]] 1
            }
        }
    }
}

find_falling_pins
estimate_parasitics -placement
set latencies [clock_latencies]
foreach clock [dict keys $clock_roots] {
    puts "cts: $clock registers as built, [format_summary [latency_summary $latencies $clock register]]"
}

proc pins_arrival {pins {property arrival_max_rise}} {
    set arrivals {}
    foreach iterm $pins {
        lappend arrivals [get_property [sta_pin $iterm] $property]
    }
    return [mean $arrivals]
}

# the SRAM clock pins, and the test inputs of the clock muxes, copies made
# by the tree builder included, get small trees of their own from the core
# clock pad; each is then delayed at its root up to its target
set groups [dict create]
dict for {owner pins} $held {
    if {[[[$block findInst $owner] getMaster] getName] eq $sram_master} {
        dict lappend groups sram {*}$pins
    }
}
foreach inst [$block getInsts] {
    if {![string match sg13g2_mux2_* [[$inst getMaster] getName]] || [[$inst findITerm A1] getNet] ne "NULL"} {
        continue
    }
    set clocks [get_property [sta_pin [$inst findITerm A0]] clocks]
    if {[llength $clocks] == 1} {
        dict lappend groups [get_name [lindex $clocks 0]]_test [$inst findITerm A1]
    }
}
set core_box [$block getCoreArea]
lassign [center [[driver_of $core_root] getInst]] pad_x pad_y
set group_start [list [expr {min(max($pad_x, [$core_box xMin]), [$core_box xMax])}] \
    [expr {min(max($pad_y, [$core_box yMin]), [$core_box yMax])}]]
set group_nets {}
set group_roots [dict create]
dict for {group pins} $groups {
    set root_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] ${group}_clock_root]
    set group_net [odb::dbNet_create $block ${group}_clock]
    [$root_buffer findITerm A] connect $core_root
    [$root_buffer findITerm X] connect $group_net
    foreach iterm $pins {
        $iterm connect $group_net
    }
    place_at $root_buffer $group_start
    lappend group_nets ${group}_clock
    dict set group_roots $group $root_buffer
}
dict for {head root} $heads {
    [$head findITerm A] connect $root
    place_at $head [center [[driver_of $root] getInst]]
    lappend group_nets [[output_of $head] getNet]
}
clock_tree_synthesis -clk_nets [concat $group_nets $band_nets] -sink_clustering_size $fanout_limit -apply_ndr none
set_propagated_clock [all_clocks]
puts "bands: [pull_into_bands] adc_clk cells moved into the bands"
find_falling_pins
estimate_parasitics -placement

# Falling-edge registers: the pad's falling edge is the slower one, so their
# branch is set against the mean of the clock's registers at both corners,
# by delay ahead of whichever side is early, as long as that narrows the gap.
proc falling_gap {} {
    set latencies [clock_latencies]
    set all [latency_summary $latencies adc_clk register]
    set falling [latency_summary $latencies adc_clk register falling]
    return [list [expr {[lindex $falling 2] - [lindex $all 2]}] [expr {[lindex $falling 5] - [lindex $all 5]}]]
}

# a buffer ahead of the given loads of a net
proc delay_loads {net loads name} {
    global block delay_master
    set delay [odb::dbInst_create $block $delay_master $name]
    set delayed [odb::dbNet_create $block $name]
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delayed
    place_at $delay [center [[driver_of $net] getInst]]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $delayed
    }
    return $delay
}

proc undo_delay {delay} {
    set net [[$delay findITerm A] getNet]
    set delayed [[$delay findITerm X] getNet]
    foreach iterm [$delayed getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delayed
}

set delay_master [$db findMaster sg13g2_buf_4]
if {[dict size $heads] > 0} {
    lassign [falling_gap] slow_gap fast_gap
    puts [format "cts: falling-edge branch %+.3f ns slow, %+.3f ns fast from the mean of adc_clk registers" $slow_gap $fast_gap]
    set gap_cost [expr {max(abs($slow_gap), abs($fast_gap))}]
    set late [expr {$slow_gap > 0}]
    # the rising side is every copy of the clock mux that the tree builder made
    set rising_roots {}
    dict for {head root} $heads {
        set mux [[driver_of $root] getInst]
        foreach iterm [[[$mux findITerm A0] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "A0" && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
                lappend rising_roots [[output_of [$iterm getInst]] getNet]
            }
        }
    }
    set rising_roots [lsort -unique $rising_roots]
    for {set stage 1} {$stage <= 8} {incr stage} {
        set delays {}
        if {$late} {
            foreach root $rising_roots {
                set loads {}
                foreach iterm [$root getITerms] {
                    if {![$iterm isOutputSignal] && ![dict exists $heads [$iterm getInst]]} {
                        lappend loads $iterm
                    }
                }
                if {[llength $loads] > 0} {
                    lappend delays [delay_loads $root $loads clock_rising_delay_${stage}_[llength $delays]]
                }
            }
        } else {
            dict for {head root} $heads {
                lappend delays [delay_loads [[$head findITerm A] getNet] [list [$head findITerm A]] \
                    clock_falling_delay_${stage}_[llength $delays]]
            }
        }
        estimate_parasitics -placement
        lassign [falling_gap] slow_gap fast_gap
        set cost [expr {max(abs($slow_gap), abs($fast_gap))}]
        puts [format "cts: %s branch behind %d delay buffers: %+.3f ns slow, %+.3f ns fast" \
            [expr {$late ? "rising" : "falling"}] $stage $slow_gap $fast_gap]
        if {$cost < $gap_cost} {
            set gap_cost $cost
            continue
        }
        foreach delay $delays {
            undo_delay $delay
        }
        estimate_parasitics -placement
        break
    }
}

# One clock step serves the SRAMs and the scan test trees. In shift and
# capture the test clock reaches the adc_clk and link_clk muxes from the
# core clock pad, across the core, so their registers lie behind the core
# registers. A delay at the root of the core register tree meets them and
# adds as much to the SRAMs' advance. Stages go in while the adc_clk
# registers in shift come nearer the core registers at both corners; the
# link_clk test tree then follows by delay at its own root, below.
proc shift_offsets {clock pins} {
    set latencies [clock_latencies]
    set inputs [lmap iterm $pins {[$iterm getInst] findITerm A0}]
    set core [latency_summary $latencies core_clk register]
    set own [latency_summary $latencies $clock register]
    set slow [expr {[lindex $own 2] - [pins_arrival $inputs] + [pins_arrival $pins] - [lindex $core 2]}]
    set fast [expr {[lindex $own 5] - [pins_arrival $inputs arrival_min_rise] \
        + [pins_arrival $pins arrival_min_rise] - [lindex $core 5]}]
    return [list $slow $fast]
}

set core_step_limit 12
set group_buffers [lmap root [dict values $group_roots] {$root getName}]
set core_stages 0
if {[dict exists $groups adc_clk_test]} {
    lassign [shift_offsets adc_clk [dict get $groups adc_clk_test]] slow_offset fast_offset
    puts [format "cts: adc_clk registers in shift %+.3f ns slow, %+.3f ns fast from the core registers" \
        $slow_offset $fast_offset]
    set offset_cost [expr {max(abs($slow_offset), abs($fast_offset))}]
    while {$core_stages < $core_step_limit} {
        set loads {}
        foreach iterm [$core_root getITerms] {
            if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ni $group_buffers} {
                lappend loads $iterm
            }
        }
        set delay [delay_loads $core_root $loads core_clk_step_[expr {$core_stages + 1}]]
        estimate_parasitics -placement
        lassign [shift_offsets adc_clk [dict get $groups adc_clk_test]] slow_offset fast_offset
        set cost [expr {max(abs($slow_offset), abs($fast_offset))}]
        if {$cost >= $offset_cost} {
            undo_delay $delay
            estimate_parasitics -placement
            break
        }
        incr core_stages
        set offset_cost $cost
        puts [format "cts: core register tree behind %d delay buffers: adc_clk registers in shift %+.3f ns slow,\
            %+.3f ns fast" $core_stages $slow_offset $fast_offset]
    }
}

# The SRAM tree is mostly wire and the register tree mostly cells, so the
# SRAM lead shrinks to a third at the fast corner. 0.9 ns at slow left 0.15 ns
# at fast and some 1,800 hold buffers on the SRAM inputs; 1.3 ns leaves none
# and still keeps 5 ns of setup at those inputs.
set sram_advance 1.3
set latencies [clock_latencies]
set core_mean [lindex [latency_summary $latencies core_clk register] 2]
dict for {group pins} $groups {
    if {$group eq "sram"} {
        set target [expr {$core_mean - $sram_advance}]
    } else {
        set clock [string range $group 0 end-5]
        set inputs [lmap iterm $pins {[$iterm getInst] findITerm A0}]
        set target [expr {$core_mean - ([lindex [latency_summary $latencies $clock register] 2] - [pins_arrival $inputs])}]
    }
    set root_net [[output_of [dict get $group_roots $group]] getNet]
    set stages 0
    set before [pins_arrival $pins]
    while {$target - $before > 0.05 && $stages < $core_step_limit + 12} {
        incr stages
        set loads [lsearch -all -inline -not -exact [$root_net getITerms] [driver_of $root_net]]
        set delay [delay_loads $root_net $loads ${group}_clock_delay_$stages]
        estimate_parasitics -placement
        set after [pins_arrival $pins]
        if {$after - $target > $target - $before} {
            undo_delay $delay
            incr stages -1
            estimate_parasitics -placement
            break
        }
        set before $after
    }
    puts [format "cts: %s tree at %.3f ns slow for a target of %.3f, %d delay buffers at its root" \
        $group [pins_arrival $pins] $target $stages]
}

set latencies [clock_latencies]
set core_summary [latency_summary $latencies core_clk register]
set core_mean [lindex $core_summary 2]
dict for {group pins} $groups {
    if {$group eq "sram"} {
        set slow [lmap iterm $pins {get_property [sta_pin $iterm] arrival_max_rise}]
        set fast [lmap iterm $pins {get_property [sta_pin $iterm] arrival_min_rise}]
        puts [format "cts: SRAM clocks %.3f to %.3f ns ahead of the core register mean at slow, %.3f to %.3f at fast" \
            [expr {$core_mean - [tcl::mathfunc::max {*}$slow]}] [expr {$core_mean - [tcl::mathfunc::min {*}$slow]}] \
            [expr {[lindex $core_summary 5] - [tcl::mathfunc::max {*}$fast]}] [expr {[lindex $core_summary 5] - [tcl::mathfunc::min {*}$fast]}]]
        continue
    }
    set clock [string range $group 0 end-5]
    set inputs [lmap iterm $pins {[$iterm getInst] findITerm A0}]
    set shifted [expr {[lindex [latency_summary $latencies $clock register] 2] - [pins_arrival $inputs] + [pins_arrival $pins]}]
    puts [format "cts: %s registers in scan shift about %+.3f ns from the core registers (slow)" $clock [expr {$shifted - $core_mean}]]
}
lassign [falling_gap] slow_gap fast_gap
puts [format "cts: adc_clk falling-edge registers %+.3f ns slow, %+.3f ns fast from the mean of its registers" $slow_gap $fast_gap]
foreach clock [dict keys $clock_roots] {
    puts "cts: $clock registers [format_summary [latency_summary $latencies $clock register]]"
}

foreach net $supply_nets {
    $net setDoNotTouch 1
}
puts "bands: [join_bands] placed cells joined"
detailed_placement
check_placement -verbose

# trunks: from each clock pad through single repeaters and the clock mux to
# the first net that branches, at twice the width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
dict for {clock pad} $clock_pads {
    set net [[[$block findInst $pad] findITerm p2c] getNet]
    set trunk {}
    while {1} {
        lappend trunk [$net getName]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![is_repeater $inst] && ![string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
            break
        }
        set net [[output_of $inst] getNet]
    }
    foreach name $trunk {
        assign_ndr -ndr clock_trunk -net $name
    }
    puts "cts: $clock trunk of [llength $trunk] nets: $trunk"
}

# Spare flops stay free until their tree is built, because the tree builder
# stops on a dont_touch sink. From here on no repair may resize or remove them.
set spare_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_flop_} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
puts "cts: $spare_flops spare flops held from here on"

# timing repair on the built trees, in the functional mode and in scan shift
source $flow_dir/modes.tcl

estimate_parasitics -placement
report_scenes tree
set hold_margin 0.05
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
puts "bands: [join_bands] placed cells joined"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scenes repaired
foreach scene $scenes {
    report_clock_latency -scenes $scene -digits 3
    report_clock_skew -scenes $scene -digits 3
}
report_checks -path_delay max -scenes func_slow -format full_clock_expanded -digits 3
report_checks -path_delay min -scenes func_fast -format full_clock_expanded -digits 3
report_checks -path_delay min -scenes shift_fast -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $out_dir/5_cts.odb
write_def $out_dir/cts.def
