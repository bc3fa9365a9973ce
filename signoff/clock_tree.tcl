set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set corner $::env(CORNER)
set corners [list $corner]
source $flow_dir/libraries.tcl

set design $::env(DESIGN)
if {[file extension $design] eq ".def"} {
    read_def $design
} else {
    read_db $design
}
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set faults 0

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# next net of the tree behind a load pin, with the inversion it adds, or
# nothing where the pin ends the tree
proc passes {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]
        || ([string match sg13g2_*lgcp_* $master] && $pin eq "CLK")
        || ([string match sg13g2_mux2_* $master] && $pin in {A0 A1})} {
        return [list [[output_of [$iterm getInst]] getNet] [string match sg13g2_inv_* $master]]
    }
    return {}
}

set clock_pads {core_clk u_pad_core_clk adc_clk u_pad_adc_clk link_clk u_pad_link_clk}
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer $signal_layer_min] getRoutingLevel]
set highest [[$tech findLayer $signal_layer_max] getRoutingLevel]

# trunks: from each clock pad through single repeaters and the clock mux to
# the first net that branches
if {[info exists ::env(TRUNKS)]} {
    dict for {clock pad} $clock_pads {
        set net [[[$block findInst $pad] findITerm p2c] getNet]
        set trunk {}
        while {1} {
            lappend trunk $net
            set loads [loads_of $net]
            if {[llength $loads] != 1 || [passes [lindex $loads 0]] eq ""
                || [string match sg13g2_*lgcp_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                break
            }
            set net [lindex [passes [lindex $loads 0]] 0]
        }
        foreach net $trunk {
            set wire [$net getWire]
            set narrow {}
            if {$wire eq "NULL"} {
                # not routed yet: the rule that the router will follow
                set rule [$net getNonDefaultRule]
                if {$rule eq "NULL"} {
                    lappend narrow "no wide-wire rule"
                } else {
                    foreach layer_rule [$rule getLayerRules] {
                        set layer [$layer_rule getLayer]
                        set level [$layer getRoutingLevel]
                        if {$level < $lowest || $level > $highest} {
                            continue
                        }
                        if {[$layer_rule getWidth] < 2 * [$layer getMinWidth]} {
                            lappend narrow "[$rule getName] [$layer getName] [expr {[$layer_rule getWidth] / $micron}] um wide"
                        }
                    }
                }
                set kind "rule [expr {$rule eq {NULL} ? {none} : [$rule getName]}]"
            } else {
                # routed: every wire segment, less the short stubs inside a pin's reach
                set reach {}
                foreach iterm [$net getITerms] {
                    set box [$iterm getBBox]
                    lappend reach [list [expr {[$box xMin] - $micron}] [expr {[$box yMin] - $micron}] \
                        [expr {[$box xMax] + $micron}] [expr {[$box yMax] + $micron}]]
                }
                set shapes [odb::dbWireShapeItr]
                set shape [odb::dbShape]
                $shapes begin $wire
                while {[$shapes next $shape]} {
                    if {[$shape isVia] || [$shapes isPatch]} {
                        continue
                    }
                    set layer [$shape getTechLayer]
                    set width [expr {min([$shape getDX], [$shape getDY])}]
                    if {$width >= 2 * [$layer getMinWidth]} {
                        continue
                    }
                    set stub 0
                    foreach box $reach {
                        lassign $box x0 y0 x1 y1
                        if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
                            set stub 1
                        }
                    }
                    if {!$stub} {
                        lappend narrow [format "%s %.2f um wide at (%.1f, %.1f)" [$layer getName] [expr {$width / $micron}] \
                            [expr {[$shape xMin] / $micron}] [expr {[$shape yMin] / $micron}]]
                    }
                }
                set kind "routed"
            }
            if {[llength $narrow] > 0} {
                incr faults
                puts "clock tree: FAIL trunk $clock net [$net getName] ($kind) under twice the minimum width: [lrange $narrow 0 4]"
            } else {
                puts "clock tree: trunk $clock net [$net getName] ($kind) at twice the minimum width or more"
            }
        }
    }
}

# clock-path slew limits, noted as the constraints set them
set slew_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global slew_limits
    if {"-clock_path" in $args} {
        set values [lsearch -all -inline -not -glob $args -*]
        set limit [lindex $values 0]
        foreach object [lrange $values 1 end] {
            foreach clock [get_clocks -quiet $object] {
                dict set slew_limits [get_name $clock] $limit
            }
            if {$object eq [current_design]} {
                dict set slew_limits * $limit
            }
        }
    }
    sdc_set_max_transition {*}$args
}
set mode $::env(MODE)
read_sdc $::env(SDC)
source $flow_dir/rc.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_propagated_clock [all_clocks]
# The sign-off's extraction of the corner is read where it is given.
# Otherwise a routed layout is extracted with the platform's one set of
# rules at both corners, so the figures rank the trees rather than sign
# them off.
set core_pad_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} elseif {[$core_pad_net getWire] ne "NULL"} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# every pin of each tree below the pads, and the sinks with their polarity
set tree_pins [dict create]
set sinks {}
dict for {clock pad} $clock_pads {
    set pad_pin [[$block findInst $pad] findITerm p2c]
    dict set tree_pins [pin_name $pad_pin] 1
    set frontier [list [list [$pad_pin getNet] 0]]
    while {[llength $frontier] > 0} {
        lassign [lindex $frontier end] net inverted
        set frontier [lrange $frontier 0 end-1]
        foreach iterm [loads_of $net] {
            set name [pin_name $iterm]
            if {[dict exists $tree_pins $name]} {
                continue
            }
            dict set tree_pins $name 1
            set next [passes $iterm]
            if {$next eq ""} {
                lappend sinks [list $iterm $inverted]
                continue
            }
            lassign $next next_net flip
            dict set tree_pins [pin_name [output_of [$iterm getInst]]] 1
            lappend frontier [list $next_net [expr {$inverted ^ $flip}]]
        }
    }
}

proc sta_pin {name} {
    return [get_pins -quiet [string map {\\ {}} $name]]
}

# insertion delay and skew at the register and SRAM clock pins, the
# falling-edge registers counted from their own edge
set arrivals [dict create]
foreach sink $sinks {
    lassign $sink iterm inverted
    set pin [sta_pin [pin_name $iterm]]
    if {$pin eq "" || (![get_property $pin is_register_clock] && ![[[$iterm getInst] getMaster] isBlock])} {
        continue
    }
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "sram" : "registers"}]
    foreach clock [get_property $pin clocks] {
        set arrival [get_property $pin arrival_max_rise]
        if {$inverted} {
            set arrival [expr {$arrival - [get_property $clock period] / 2.0}]
        }
        dict lappend arrivals "[get_name $clock] $kind" $arrival
    }
}
foreach key [lsort [dict keys $arrivals]] {
    lassign $key clock kind
    set values [dict get $arrivals $key]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
    puts [format "clock tree: %-7s %-5s %-9s %-9s %6d %8.3f %8.3f %8.3f %8.3f" \
        $mode $corner $clock $kind [llength $values] $low $mean $high [expr {$high - $low}]]
}

# Mean arrival of each tree's rising-edge registers, SRAM pins and the
# falling-edge branch left out. Each tree is traced from its own pad and a
# clock mux ends the core tree, so the adc_clk and link_clk registers count
# to their own trees also where the test clock drives them. In shift and
# capture the three trees take one clock, and each keeps within
# test_tree_offset_max of the core tree.
proc tree_registers {pad through_mux} {
    global block
    set registers {}
    set seen [dict create]
    set frontier [list [list [[[$block findInst $pad] findITerm p2c] getNet] 0]]
    while {[llength $frontier] > 0} {
        lassign [lindex $frontier end] net inverted
        set frontier [lrange $frontier 0 end-1]
        foreach iterm [loads_of $net] {
            set name [pin_name $iterm]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_mux2_* $master] && !$through_mux} {
                continue
            }
            set next [passes $iterm]
            if {$next eq ""} {
                if {!$inverted && ![[[$iterm getInst] getMaster] isBlock]} {
                    lappend registers $name
                }
                continue
            }
            lassign $next next_net flip
            lappend frontier [list $next_net [expr {$inverted ^ $flip}]]
        }
    }
    return $registers
}

set tree_means [dict create]
foreach {clock pad through} {core_clk u_pad_core_clk 0 adc_clk u_pad_adc_clk 1 link_clk u_pad_link_clk 1} {
    set values {}
    foreach name [tree_registers $pad $through] {
        set pin [sta_pin $name]
        if {$pin ne "" && [get_property $pin is_register_clock]} {
            lappend values [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $values] > 0} {
        dict set tree_means $clock [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
    }
}
if {[dict size $tree_means] != 3} {
    incr faults
    puts "clock tree: FAIL $mode $corner, rising-edge registers found on [dict size $tree_means] of the three trees"
} else {
    set core_mean [dict get $tree_means core_clk]
    set text {}
    foreach clock {adc_clk link_clk} {
        set offset [expr {[dict get $tree_means $clock] - $core_mean}]
        lappend text [format "%s %+.3f" $clock $offset]
        if {$mode in {shift capture} && abs($offset) > $test_tree_offset_max} {
            incr faults
            puts [format "clock tree: FAIL %s %s %s registers %+.3f ns from the core_clk registers, over %.2f ns" \
                $mode $corner $clock $offset $test_tree_offset_max]
        }
    }
    puts [format "clock tree: %-7s %-5s rising-edge register means, core_clk %.3f ns, %s ns from it" \
        $mode $corner $core_mean [join $text ", "]]
}

# slew at every tree pin against the clock-path limit of its clocks
set worst [dict create]
set counts [dict create]
set over {}
dict for {name unused} $tree_pins {
    set pin [sta_pin $name]
    if {$pin eq ""} {
        continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    foreach clock [get_property $pin clocks] {
        set clock_name [get_name $clock]
        dict incr counts $clock_name
        if {![dict exists $worst $clock_name] || $slew > [lindex [dict get $worst $clock_name] 0]} {
            dict set worst $clock_name [list $slew $name]
        }
        foreach key [list $clock_name *] {
            if {[dict exists $slew_limits $key] && $slew > [dict get $slew_limits $key]} {
                lappend over [format "%s %.3f ns over %s of %s" $name $slew [dict get $slew_limits $key] $clock_name]
            }
        }
    }
}
foreach clock [lsort [dict keys $worst]] {
    lassign [dict get $worst $clock] slew name
    set limit "none"
    foreach key [list $clock *] {
        if {[dict exists $slew_limits $key]} {
            set limit [dict get $slew_limits $key]
        }
    }
    puts [format "clock slew: %-7s %-5s %-9s %6d %8.3f %8s  %s" $mode $corner $clock [dict get $counts $clock] $slew $limit $name]
}
foreach text [lrange $over 0 19] {
    puts "clock slew: FAIL $mode $corner $text"
}
if {[llength $over] > 0} {
    incr faults
    puts "clock slew: FAIL $mode $corner, [llength $over] tree pins over the clock-path limit"
}

if {$faults > 0} {
    error "clock tree: $faults faults in $mode at $corner"
}
