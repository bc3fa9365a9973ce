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
read_db $out_dir/7_route.odb
source $flow_dir/rc.tcl
source $flow_dir/modes.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set block [ord::get_db_block]
set start [clock seconds]
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

proc elapsed {} {
    return [format "%.1f min" [expr {([clock seconds] - $::start) / 60.0}]]
}

extract_parasitics -ext_model_file $rcx_rules -for_timing
report_scenes routed

# Sign-off reads 12 % more capacitance than this extraction at slow and 12 %
# less at fast, which moved an ADC input's hold slack from +0.043 to
# -0.012 ns. Hold is repaired here to 0.08 ns.
set hold_margin 0.08

# fill cells go by name, since remove_fillers takes the decap with them
set supply_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net isDoNotTouch]} {
        lappend supply_nets $net
        $net setDoNotTouch 0
    }
}
set fill_cells 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill_cells
    }
}
foreach net $supply_nets {
    $net setDoNotTouch 1
}
puts "eco: $fill_cells fill cells removed, [elapsed]"
source $flow_dir/bands.tcl
global_route -start_incremental
source $flow_dir/clock_trim.tcl

# setup on the routed extraction, only where it misses the margin; no cell
# moves and the clock trees stay. The sign-off's extraction reads slower on
# paths that a weak cell ends on a long wire: 0.736 ns here against 0.614 ns
# there into a channel's shaper gate enable (run r50), so this stage
# repairs to 0.12 ns over the margin of the earlier stages
set eco_setup_margin [expr {$setup_margin + 0.12}]
set setup_slack [tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack -max -scene $scene}]]
puts "eco: worst setup [format %.3f $setup_slack] ns on the routed extraction"
if {$setup_slack < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_last_gasp
}
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
source $flow_dir/port_hold.tcl
puts "bands: [join_bands] placed cells joined"
detailed_placement
check_placement -verbose

# The incremental session takes the wires off every net whose pins
# changed or moved, and the route below wires them again.
global_route -end_incremental
puts "eco: hold repaired, [elapsed]"

set stage eco
source $flow_dir/detail_route.tcl

write_db $out_dir/8_eco.odb
write_def $out_dir/eco.def

extract_parasitics -ext_model_file $rcx_rules -for_timing
report_scenes eco
puts "eco: [llength [short_port_ends $port_inputs $port_hold_min *]] input port endpoints under $port_hold_min ns,\
    [llength [short_port_ends $adc_inputs $adc_port_margin func_*]] ADC endpoints under $adc_port_margin ns in func after the route"
foreach scene $scenes {
    report_checks -path_delay min -scenes $scene -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "eco: finished, [elapsed]"
