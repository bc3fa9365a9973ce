# Trim of the scan test trees on the routed layout. The clock tree stage
# sets the core register tree's delay and the test roots' delays from the
# placement's wire estimate, which the sign-off's extraction of the routed
# layout reads up to 0.2 ns apart for the adc_clk registers in shift. Here,
# with the routed layout extracted, each test root gains or loses delay
# buffers until the mean arrival of its rising-edge registers in shift lies
# nearest the core_clk registers' at slow. A buffer moves the fast corner by
# about 0.4 times as much, so the fast offset follows. Run inside the
# incremental route of the ECO stage, which wires the nets it changes.

set trim_block [ord::get_db_block]
set trim_master [[ord::get_db] findMaster sg13g2_buf_4]
# What one buffer at a test root moves the tree's registers at slow, as the
# sign-off's extraction read it on a layout trimmed by three and by two
# buffers (run r32): more than a buffer into a like load, since the buffer
# next to the root drives the test tree's long first net.
set trim_steps {adc_clk 0.195 link_clk 0.132}

proc trim_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# rising-edge register clock pins of a tree, traced from its pad; a clock
# mux ends the core tree
proc trim_registers {pad through_mux} {
    global trim_block
    set pins {}
    set seen [dict create]
    set frontier [list [list [[[$trim_block findInst $pad] findITerm p2c] getNet] 0]]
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
            } elseif {!$inverted && ![[$inst getMaster] isBlock]} {
                set sta_pin [get_pins -quiet [string map {\\ {}} $name]]
                if {$sta_pin ne "" && [get_property $sta_pin is_register_clock]} {
                    lappend pins $sta_pin
                }
            }
        }
    }
    return $pins
}

proc trim_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# the supply nets are held from placement on; a buffer taken out must leave them
set trim_supplies {}
foreach net [$trim_block getNets] {
    if {[$net isSpecial] && [$net isDoNotTouch]} {
        lappend trim_supplies $net
        $net setDoNotTouch 0
    }
}

set_mode shift
set core_mean [trim_mean [trim_registers u_pad_core_clk 0]]
foreach {clock pad} {adc_clk u_pad_adc_clk link_clk u_pad_link_clk} {
    set root [$trim_block findInst ${clock}_test_clock_root]
    if {$root eq "NULL"} {
        error "clock trim: no test tree root for $clock"
    }
    set offset [expr {[trim_mean [trim_registers $pad 1]] - $core_mean}]

    # buffers to add, or to take out of the root's delay chain
    set chain {}
    foreach inst [$trim_block getInsts] {
        if {[regexp "^${clock}_test_clock_delay_\[0-9\]+\$" [$inst getName]]} {
            lappend chain [$inst getName]
        }
    }
    set trim_step [dict get $trim_steps $clock]
    set change [expr {-round($offset / $trim_step)}]
    set change [expr {max($change, -[llength $chain])}]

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
        set delay [odb::dbInst_create $trim_block $trim_master $name]
        set delayed [odb::dbNet_create $trim_block $name]
        set loads [lsearch -all -inline -not -exact [$root_net getITerms] [trim_output $root]]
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
    puts [format "clock trim: %s registers in shift %+.3f ns from the core_clk registers at slow;\
        %+d delay buffers at its test root, about %+.3f after" $clock $offset $change \
        [expr {$offset + $change * $trim_step}]]
}
set_mode func
foreach net $trim_supplies {
    $net setDoNotTouch 1
}
