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
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# the sign-off's 5% OCV
set_timing_derate -late [expr {1.0 + $ocv_derate}]
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set mode $::env(MODE)
set hold_floor $port_hold_min
# every SRAM input keeps this much hold, in every mode at both corners
set sram_hold_min 0.1

# port groups, inputs by the paths that start at them, outputs by those
# that end at them
set groups {
    adc0_data {from {adc0_data[*]}}
    adc1_data {from {adc1_data[*]}}
    adc2_data {from {adc2_data[*]}}
    adc3_data {from {adc3_data[*]}}
    link_in {from {link_in_valid link_in_data[*]}}
    link_out_ready {from {link_out_ready}}
    link_out {to {link_out_valid link_out_data[*]}}
    flash_gate {from {flash_gate}}
    mbist_status {to {mbist_done mbist_fail}}
    async_in {from {rst_n mbist_start}}
    sram_inputs {to @sram}
}

proc worst {side ports kind} {
    set worst ""
    set ends 0
    if {$ports eq "@sram"} {
        set objects [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master"] -filter "direction == input"]
    } else {
        set objects [get_ports $ports]
    }
    foreach path [find_timing_paths -$side $objects -path_delay $kind \
            -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack eq "" || ![string is double -strict $slack]} {
            continue
        }
        incr ends
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [list $ends $worst]
}

set faults 0
foreach {group spec} $groups {
    lassign $spec side ports
    lassign [worst $side $ports max] setup_ends setup
    lassign [worst $side $ports min] hold_ends hold
    set setup_text [expr {$setup eq "" ? "untimed" : [format %.3f $setup]}]
    set hold_text [expr {$hold eq "" ? "untimed" : [format %.3f $hold]}]
    # the ADC inputs and flash_gate keep their window in both directions in
    # the functional modes; in scan capture the tester's timing leaves less
    # setup
    set setup_floor 0.0
    set group_hold_floor $hold_floor
    if {$group eq "sram_inputs"} {
        set group_hold_floor $sram_hold_min
    }
    if {($group eq "flash_gate" || [string match adc*_data $group]) && $mode in {func mbist}} {
        set setup_floor $adc_port_margin
        set group_hold_floor $adc_port_margin
    }
    set verdict ""
    if {$setup ne "" && $setup < $setup_floor} {
        set verdict "FAIL "
    }
    if {$hold ne "" && $hold < $group_hold_floor} {
        set verdict "FAIL "
    }
    if {$verdict ne ""} {
        incr faults
    }
    puts [format "port timing: %s%-7s %-4s %-14s setup %8s (%d ends) hold %8s (%d ends)" \
        $verdict $mode $corner $group $setup_text $setup_ends $hold_text $hold_ends]
}
puts "port timing: $mode $corner done, $faults groups under a hold of $hold_floor ns or a setup of 0\
    (ADC inputs and flash_gate in func and mbist: $adc_port_margin ns each)"
if {$faults > 0} {
    exit 1
}
