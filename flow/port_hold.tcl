# Hold at the input ports. The board's minimum delay and the capture
# flops' tree insertion leave the ADC and link inputs the thinnest hold of
# the chip, and sign-off's extraction reads the tree later at slow than the
# flow does, so these paths are held to port_hold_margin, above the common
# hold margin. The ADC inputs and flash_gate are also placed in their
# capture window: in the functional mode their data must arrive
# adc_port_margin ns after the hold edge as well as before the setup edge,
# and they are held to that with the same allowance for extraction. A delay
# goes in front of the capture flop's data pin for each round that an
# endpoint stays short, sized to the shortfall, which leaves the other flop
# on the same pad net untouched.

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set port_inputs [get_ports {adc0_data[*] adc1_data[*] adc2_data[*] adc3_data[*] flash_gate link_in_valid link_in_data[*] link_out_ready}]
set adc_inputs [get_ports {adc0_data[*] adc1_data[*] adc2_data[*] adc3_data[*] flash_gate}]
set link_inputs [get_ports {link_in_valid link_in_data[*] link_out_ready}]
set adc_margin [expr {$adc_port_margin + $port_hold_margin - $port_hold_min}]
set port_buffers 0

# endpoints under a margin, with their largest shortfall
proc short_port_ends {inputs margin scene_pattern} {
    global scenes
    set short [dict create]
    foreach scene $scenes {
        if {![string match $scene_pattern $scene]} {
            continue
        }
        foreach path [find_timing_paths -from $inputs -path_delay min -scenes $scene \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_property $path endpoint]
            set name [get_full_name $pin]
            set shortfall [expr {$margin - [get_property $path slack]}]
            if {![dict exists $short $name] || [lindex [dict get $short $name] 1] < $shortfall} {
                dict set short $name [list $pin $shortfall]
            }
        }
    }
    return [dict values $short]
}

# the delay cell for a shortfall, by its delay at the slow corner
proc port_delay_master {shortfall} {
    if {$shortfall > 0.6} {
        return sg13g2_dlygate4sd3_1
    }
    if {$shortfall > 0.3} {
        return sg13g2_dlygate4sd1_1
    }
    return sg13g2_buf_1
}

for {set round 1} {$round <= 6} {incr round} {
    set short [dict create]
    foreach entry [concat [short_port_ends $port_inputs $port_hold_margin *] \
            [short_port_ends $link_inputs $link_hold_margin *] \
            [short_port_ends $adc_inputs $adc_margin func_*]] {
        lassign $entry pin shortfall
        set name [get_full_name $pin]
        if {![dict exists $short $name] || [lindex [dict get $short $name] 1] < $shortfall} {
            dict set short $name $entry
        }
    }
    if {[dict size $short] == 0} {
        break
    }
    foreach entry [dict values $short] {
        lassign $entry pin shortfall
        set inst [sta::sta_to_db_inst [$pin instance]]
        set box [$inst getBBox]
        set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        insert_buffer -buffer_cell [port_delay_master $shortfall] -load_pins [list $pin] -location $location \
            -buffer_name port_hold_${round}_$port_buffers -net_name port_hold_${round}_$port_buffers
        incr port_buffers
    }
    puts "eco: port hold round $round, [dict size $short] endpoints under $port_hold_margin ns\
        (link inputs: $link_hold_margin ns; ADC inputs and flash_gate in func: $adc_margin ns)"
}
set short [concat [short_port_ends $port_inputs $port_hold_margin *] [short_port_ends $link_inputs $link_hold_margin *] \
    [short_port_ends $adc_inputs $adc_margin func_*]]
puts "eco: $port_buffers delays ahead of input port endpoints, [llength $short] still short"
