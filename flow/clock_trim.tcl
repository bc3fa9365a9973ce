# Trim of the clock tree on the routed layout. The clock tree stage sets the
# delay at the scan test roots and the balance of the falling-edge ADC
# capture branch on the placement's wire estimate, which the extraction of
# the routed layout reads up to 0.4 ns apart for the adc_clk registers in
# shift and 0.2 ns apart for the south falling branch at slow. Here each test
# root gains or loses delay buffers by a step measured on this layout, the
# wires are routed, and the drive of a few cells in each test root's chain
# and at the head of each falling branch is then chosen on the extraction.
# Runs inside the incremental route of the ECO stage.

set trim_block [ord::get_db_block]

proc trim_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc trim_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc trim_pin {iterm} {
    return [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# register clock pins below a net, with their polarity; a clock mux ends
# the search unless through_mux is set
proc trim_sinks {net through_mux} {
    set sinks {}
    set seen [dict create]
    set frontier [list [list $net 0]]
    while {[llength $frontier] > 0} {
        lassign [lindex $frontier end] net inverted
        set frontier [lrange $frontier 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master] || ([string match sg13g2_*lgcp_* $master] && $pin eq "CLK")} {
                lappend frontier [list [[trim_output $inst] getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
            } elseif {[string match sg13g2_mux2_* $master]} {
                if {$through_mux} {
                    lappend frontier [list [[trim_output $inst] getNet] $inverted]
                }
            } elseif {![[$inst getMaster] isBlock]} {
                set sta_pin [trim_pin $iterm]
                if {[get_property $sta_pin is_register_clock]} {
                    lappend sinks [list $sta_pin $inverted]
                }
            }
        }
    }
    return $sinks
}

proc trim_pad_net {pad} {
    global trim_block
    return [[[$trim_block findInst $pad] findITerm p2c] getNet]
}

# Latest arrival of the rising edge at a pin in one scene. A falling-edge
# register counts from the falling clock edge. The timer's pin properties
# give the extreme over all scenes, so the scene's own report is read.
proc trim_arrival {pin scene falling} {
    global trim_half_periods
    with_output_to_variable text {
        report_arrival -scene $scene -digits 4 $pin
    }
    set pattern [format {^\((\S+) %s\) r -?[0-9.]+:(-?[0-9.]+)} [expr {$falling ? "v" : "\\^"}]]
    if {![regexp -line $pattern $text match clock arrival]} {
        error "clock trim: no arrival at [get_full_name $pin] in $scene"
    }
    if {$falling} {
        set arrival [expr {$arrival - [dict get $trim_half_periods $clock]}]
    }
    return $arrival
}

proc trim_mean {sinks scene} {
    set sum 0.0
    foreach sink $sinks {
        lassign $sink pin falling
        set sum [expr {$sum + [trim_arrival $pin $scene $falling]}]
    }
    return [expr {$sum / [llength $sinks]}]
}

# The sign-off times the slow corner with 12 % more capacitance than the
# kit's rules give and the fast corner with 12 % less. The trim reads this
# extraction the same way, each scene with its corner's copy.
proc trim_parasitics {} {
    global out_dir scenes
    set spef $out_dir/clock_trim.spef
    write_spef $spef
    set channel [open $spef]
    set text [read $channel]
    close $channel
    foreach {corner factor} {slow 1.12 fast 0.88} {
        if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" scaled] != 1} {
            error "clock trim: no capacitance unit of 1 PF in $spef"
        }
        set channel [open $out_dir/clock_trim_$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
        foreach scene [lsearch -all -inline $scenes *_$corner] {
            read_spef -corner $scene $out_dir/clock_trim_$corner.spef
        }
        file delete $out_dir/clock_trim_$corner.spef
    }
}

# offsets of a test tree's rising-edge registers in shift from the core_clk
# registers' mean, at slow and fast
proc trim_offsets {clock} {
    global trim_tree_sinks trim_core_means
    set offsets {}
    foreach corner {slow fast} {
        lappend offsets [expr {[trim_mean [dict get $trim_tree_sinks $clock] shift_$corner] - [dict get $trim_core_means $corner]}]
    }
    return $offsets
}

# offsets of a falling branch's registers in func from the mean of all
# adc_clk registers, at slow and fast
proc trim_falling_gaps {head} {
    global trim_branch_sinks trim_adc_sinks
    set gaps {}
    foreach corner {slow fast} {
        lappend gaps [expr {[trim_mean [dict get $trim_branch_sinks $head] func_$corner] - [trim_mean $trim_adc_sinks func_$corner]}]
    }
    return $gaps
}

proc trim_cost {offsets} {
    return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
}

# The first cell of the choices takes each of its masters in turn, and the
# others are then sized one at a time until a round changes none; the best
# of these sets is kept. A swap keeps the nets and their extracted wires.
proc trim_sizes {choices cost_command} {
    set names [dict keys $choices]
    set start [lmap name $names {get_property [get_cells $name] ref_name}]
    set best [trim_cost [{*}$cost_command]]
    set best_masters $start
    foreach master [dict get $choices [lindex $names 0]] {
        foreach name $names original $start {
            replace_cell $name $original
        }
        replace_cell [lindex $names 0] $master
        set cost [trim_cost [{*}$cost_command]]
        for {set round 1} {$round <= 3} {incr round} {
            set changed 0
            foreach name [lrange $names 1 end] {
                set kept [get_property [get_cells $name] ref_name]
                foreach other [dict get $choices $name] {
                    if {$other eq $kept} {
                        continue
                    }
                    replace_cell $name $other
                    set trial [trim_cost [{*}$cost_command]]
                    if {$trial < $cost - 0.002} {
                        set cost $trial
                        set kept $other
                        set changed 1
                    }
                }
                replace_cell $name $kept
            }
            if {!$changed} {
                break
            }
        }
        if {$cost < $best - 0.002} {
            set best $cost
            set best_masters [lmap name $names {get_property [get_cells $name] ref_name}]
        }
    }
    foreach name $names master $best_masters {
        replace_cell $name $master
    }
    return [join [lmap name $names master $best_masters {string cat $name " " $master}] ", "]
}

# the supply nets are held from placement on; a buffer taken out must leave them
set trim_supplies {}
foreach net [$trim_block getNets] {
    if {[$net isSpecial] && [$net isDoNotTouch]} {
        lappend trim_supplies $net
        $net setDoNotTouch 0
    }
}

set_mode func
set trim_half_periods [dict create]
foreach clock [all_clocks] {
    dict set trim_half_periods [get_name $clock] [expr {[get_property $clock period] / 2.0}]
}
trim_parasitics

set trim_core_sinks [lsearch -all -inline -index 1 [trim_sinks [trim_pad_net u_pad_core_clk] 0] 0]
set trim_core_means [dict create]
foreach corner {slow fast} {
    dict set trim_core_means $corner [trim_mean $trim_core_sinks shift_$corner]
}
set trim_tree_sinks [dict create]
foreach {clock pad} {adc_clk u_pad_adc_clk link_clk u_pad_link_clk} {
    dict set trim_tree_sinks $clock [lsearch -all -inline -index 1 [trim_sinks [trim_pad_net $pad] 1] 0]
}

# step: a buffer of the roots' delay chains into a like buffer
set step_slow {}
set step_fast {}
foreach inst [$trim_block getInsts] {
    if {![regexp {_clock_(delay|trim)_[0-9]+$} [$inst getName]]} {
        continue
    }
    set loads [trim_loads [[trim_output $inst] getNet]]
    if {[llength $loads] != 1 || ![regexp {_clock_(delay|trim)_[0-9]+$} [[[lindex $loads 0] getInst] getName]]} {
        continue
    }
    set input [trim_pin [$inst findITerm A]]
    set output [trim_pin [trim_output $inst]]
    lappend step_slow [expr {[trim_arrival $output shift_slow 0] - [trim_arrival $input shift_slow 0]}]
    lappend step_fast [expr {[trim_arrival $output shift_fast 0] - [trim_arrival $input shift_fast 0]}]
}
if {[llength $step_slow] == 0} {
    error "clock trim: no delay chain at a clock root to measure a step on"
}
set step_slow [expr {[tcl::mathop::+ {*}$step_slow] / [llength $step_slow]}]
set step_fast [expr {[tcl::mathop::+ {*}$step_fast] / [llength $step_fast]}]

# coarse: whole buffers at each test root
set trim_master [[ord::get_db] findMaster sg13g2_buf_4]
set trim_changes 0
foreach clock {adc_clk link_clk} {
    set root [$trim_block findInst ${clock}_test_clock_root]
    if {$root eq "NULL"} {
        error "clock trim: no test tree root for $clock"
    }
    lassign [trim_offsets $clock] slow fast
    set chain {}
    foreach inst [$trim_block getInsts] {
        if {[regexp "^${clock}_test_clock_(delay|trim)_\[0-9\]+\$" [$inst getName]]} {
            lappend chain [$inst getName]
        }
    }
    set change 0
    set best [trim_cost [list $slow $fast]]
    for {set count [expr {-[llength $chain]}]} {$count <= 20} {incr count} {
        set cost [trim_cost [list [expr {$slow + $count * $step_slow}] [expr {$fast + $count * $step_fast}]]]
        if {$cost < $best} {
            set best $cost
            set change $count
        }
    }

    # Buffers are taken out and added next to the root. Where the chain is
    # empty, the first one added takes over the tree's first net and gets
    # the root's own size, so that each adds about one step.
    set root_net [[trim_output $root] getNet]
    if {$change < 0} {
        foreach name [lrange [lsort -dictionary -decreasing $chain] 0 [expr {-$change - 1}]] {
            set inst [$trim_block findInst $name]
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm X] getNet]
            foreach iterm [$output getITerms] {
                if {![$iterm isOutputSignal]} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
    }
    for {set stage 1} {$stage <= $change} {incr stage} {
        set name ${clock}_test_clock_trim_$stage
        set master $trim_master
        if {$stage == 1 && [llength $chain] == 0} {
            set master [$root getMaster]
        }
        set delay [odb::dbInst_create $trim_block $master $name]
        set delayed [odb::dbNet_create $trim_block $name]
        set loads [trim_loads $root_net]
        [$delay findITerm A] connect $root_net
        [$delay findITerm X] connect $delayed
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $delayed
        }
        set box [$root getBBox]
        $delay setLocation [$box xMin] [$box yMin]
        $delay setPlacementStatus PLACED
    }
    incr trim_changes [expr {abs($change)}]
    puts [format "clock trim: %s registers in shift %+.3f ns slow, %+.3f ns fast from the core_clk registers;\
        %+d delay buffers at its test root by a step of %.3f, %.3f ns" $clock $slow $fast $change $step_slow $step_fast]
}

# the new chain nets are routed and extracted before the fine trim
if {$trim_changes > 0} {
    puts "bands: [join_bands] placed cells joined"
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $signal_layer_max -verbose 0
    extract_parasitics -ext_model_file $rcx_rules -for_timing
    trim_parasitics
    global_route -start_incremental
    puts "eco: clock trim buffers routed, [elapsed]"
}

# Falling-edge branches: the first inverter on each way from the adc_clk
# root, which heads the branch, and the repeater that it drives, are sized
# until the branch's registers lie nearest the mean of all adc_clk
# registers at both corners. An inverter pair of a rising-edge branch
# heads no falling-edge register and is passed by.
set adc_root [trim_pad_net u_pad_adc_clk]
while {[llength [trim_loads $adc_root]] == 1} {
    set inst [[lindex [trim_loads $adc_root] 0] getInst]
    set adc_root [[trim_output $inst] getNet]
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
        break
    }
}
set heads {}
set frontier [list $adc_root]
while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [trim_loads $net] {
        set inst [$iterm getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_buf_* {lappend frontier [[trim_output $inst] getNet]}
            sg13g2_inv_* {lappend heads $inst}
        }
    }
}
set trim_adc_sinks [trim_sinks [trim_pad_net u_pad_adc_clk] 1]
set trim_branch_sinks [dict create]
set trim_inverters {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}
set trim_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set falling_sized 0
foreach head $heads {
    set output [[trim_output $head] getNet]
    set sinks [lsearch -all -inline -index 1 [trim_sinks $output 0] 0]
    if {[llength $sinks] == 0} {
        continue
    }
    dict set trim_branch_sinks [$head getName] [lmap sink $sinks {list [lindex $sink 0] 1}]
    incr falling_sized [llength $sinks]

    set choices [dict create [$head getName] $trim_inverters]
    set loads [trim_loads $output]
    if {[llength $loads] == 1} {
        set next [[lindex $loads 0] getInst]
        switch -glob [[$next getMaster] getName] {
            sg13g2_buf_* {dict set choices [$next getName] $trim_buffers}
            sg13g2_inv_* {dict set choices [$next getName] $trim_inverters}
        }
    }
    lassign [trim_falling_gaps [$head getName]] slow fast
    set sizes [trim_sizes $choices [list trim_falling_gaps [$head getName]]]
    lassign [trim_falling_gaps [$head getName]] after_slow after_fast
    puts [format "clock trim: falling-edge branch of %s, %d registers, %+.3f ns slow, %+.3f ns fast from the adc_clk\
        register mean; %+.3f, %+.3f after sizing %s" [$head getName] [llength $sinks] $slow $fast $after_slow $after_fast $sizes]
}
set falling [llength [lsearch -all -index 1 $trim_adc_sinks 1]]
if {$falling_sized != $falling} {
    error "clock trim: $falling_sized of $falling falling-edge adc_clk registers lie in the branches found"
}

# Test roots: the buffer that drives the test tree's first net, and up to
# three chain buffers ahead of it. The driver's size moves the tree by up
# to 0.2 ns at slow, the others' by a few hundredths, so together they
# reach between the whole buffers of the step.
set trim_driver_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set trim_inner_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
foreach clock {adc_clk link_clk} {
    set cell [$trim_block findInst ${clock}_test_clock_root]
    set chain {}
    while {1} {
        set loads [trim_loads [[trim_output $cell] getNet]]
        if {[llength $loads] != 1 || ![regexp {_clock_(delay|trim)_[0-9]+$} [[[lindex $loads 0] getInst] getName]]} {
            break
        }
        set cell [[lindex $loads 0] getInst]
        lappend chain [$cell getName]
    }
    set choices [dict create [$cell getName] $trim_driver_masters]
    foreach name [lrange [lreverse $chain] 1 3] {
        dict set choices $name $trim_inner_masters
    }
    lassign [trim_offsets $clock] slow fast
    set sizes [trim_sizes $choices [list trim_offsets $clock]]
    lassign [trim_offsets $clock] after_slow after_fast
    puts [format "clock trim: %s registers in shift %+.3f ns slow, %+.3f ns fast from the core_clk registers;\
        %+.3f, %+.3f after sizing %s" $clock $slow $fast $after_slow $after_fast $sizes]
}

set_mode func
foreach net $trim_supplies {
    $net setDoNotTouch 1
}

# The repairs below work on the extraction as the kit's rules give it. A
# resized cell's pins no longer meet its wires until the route, so a new
# extraction would read its nets open; the one from before the sizing is
# read again instead.
read_spef $out_dir/clock_trim.spef
file delete $out_dir/clock_trim.spef
