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
read_db $out_dir/5_cts.odb
source $flow_dir/rc.tcl
source $flow_dir/modes.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set hold_margin 0.05

set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The SRAM abstract has no antenna values, so the router cannot see the
# charge on nets that cross its edge. Each SRAM input, and each gate that an
# SRAM output drives, gets a diode beside it.
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set places {}
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } else {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $inst} {
                    lappend places [center [$load getInst]]
                }
            }
        }
        foreach place $places {
            incr diodes
            set diode [odb::dbInst_create $block $diode_master sram_antenna_$diodes]
            [$diode findITerm A] connect $net
            lassign $place x y
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
        }
    }
}
puts "groute: $diodes diodes at SRAM pins"

set supply_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net isDoNotTouch]} {
        lappend supply_nets $net
        $net setDoNotTouch 0
    }
}
global_connect
foreach net $supply_nets {
    $net setDoNotTouch 1
}
source $flow_dir/bands.tcl
puts "bands: [join_bands] placed cells joined"
detailed_placement
check_placement -verbose

source $flow_dir/route_layers.tcl
global_route -verbose

estimate_parasitics -global_routing
report_scenes global

# repair on the routed wires, of setup only where it misses the margin,
# since the repair otherwise sizes the whole design for area; the routes of
# the cells that it touches follow
global_route -start_incremental
set setup_slack [tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack -max -scene $scene}]]
if {$setup_slack < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
puts "bands: [join_bands] placed cells joined"
detailed_placement
check_placement -verbose
global_route -end_incremental

# the increment can leave a crowded edge behind, so the last route is whole
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $out_dir/antenna.rpt

estimate_parasitics -global_routing
report_scenes repaired
report_checks -path_delay max -scenes func_slow -format full_clock_expanded -digits 3
report_checks -path_delay min -scenes func_slow -digits 3
report_checks -path_delay min -scenes func_fast -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $out_dir/6_groute.odb
write_guides $out_dir/route.guide
write_def $out_dir/groute.def
