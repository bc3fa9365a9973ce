# the functional mode, scan shift and scan capture, each at both corners, on
# built trees
set ::clock_tree_built 1
set_mode func
read_sdc $sdc
source $flow_dir/scan_paths.tcl
set_propagated_clock [all_clocks]
set_mode shift
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
set_mode capture
read_sdc $capture_sdc
set_propagated_clock [all_clocks]

set scenes {}
foreach mode {func shift capture} {
    foreach corner $corners {
        set libraries [lmap lib [dict get $corner_libs $corner] {string cat $kit / $lib}]
        define_scene ${mode}_$corner -mode $mode -liberty $libraries
        lappend scenes ${mode}_$corner
    }
}
set_mode func

proc report_scenes {stage} {
    global scenes
    foreach scene $scenes {
        puts [format "timing %s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $stage $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}
