# Hold at the input ports. The board's minimum delay and the capture
# flops' tree insertion leave the ADC and link inputs the thinnest hold of
# the chip, and sign-off's extraction reads the tree later at slow than the
# flow does, so these paths are held to port_hold_margin, above the common
# hold margin. A buffer goes in front of the capture flop's data pin for
# each round that an endpoint stays short, which leaves the other flop on
# the same pad net untouched.

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set port_inputs [get_ports {adc0_data[*] adc1_data[*] adc2_data[*] adc3_data[*] link_in_valid link_in_data[*] link_out_ready}]
set port_buffer_master sg13g2_buf_1
set port_buffers 0

proc short_port_ends {margin} {
    global port_inputs scenes
    set pins [dict create]
    foreach scene $scenes {
        foreach path [find_timing_paths -from $port_inputs -path_delay min -scenes $scene \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_property $path endpoint]
            dict set pins [get_full_name $pin] $pin
        }
    }
    return [dict values $pins]
}

for {set round 1} {$round <= 6} {incr round} {
    set short [short_port_ends $port_hold_margin]
    if {[llength $short] == 0} {
        break
    }
    foreach pin $short {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set box [$inst getBBox]
        set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        insert_buffer -buffer_cell $port_buffer_master -load_pins [list $pin] -location $location \
            -buffer_name port_hold_${round}_$port_buffers -net_name port_hold_${round}_$port_buffers
        incr port_buffers
    }
    puts "eco: port hold round $round, [llength $short] endpoints under $port_hold_margin ns"
}
set short [short_port_ends $port_hold_margin]
puts "eco: $port_buffers buffers ahead of input port endpoints, [llength $short] still under $port_hold_margin ns"
