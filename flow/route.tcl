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
read_db $out_dir/6_groute.odb
source $flow_dir/rc.tcl
source $flow_dir/modes.tcl

set_dont_use $dont_use_cells
set block [ord::get_db_block]
set start [clock seconds]

proc elapsed {} {
    return [format "%.1f min" [expr {([clock seconds] - $::start) / 60.0}]]
}

source $flow_dir/decap.tcl

set stage route
source $flow_dir/detail_route.tcl

write_db $out_dir/7_route.odb
write_def $out_dir/route.def

# Timing on wires extracted with the kit's reference rules, at both
# corners. The extraction comes after writing, since it drops the router's
# patches from the session. The kit's min and max sets read the clock tree
# about 0.9 ns faster than these and are not used.
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
    -for_timing
report_scenes routed
foreach scene $scenes {
    report_checks -path_delay max -scenes $scene -digits 3
    report_checks -path_delay min -scenes $scene -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "route: finished, [elapsed]"
