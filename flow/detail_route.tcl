# fill cells go in before the route so that the router sees their rails
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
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
check_placement -verbose
puts "$stage: fill cells placed, [elapsed]"

# detailed route on the guides of the global route; Metal1 serves pin access
source $flow_dir/route_layers.tcl
set route_layer_min Metal1
detailed_route \
    -bottom_routing_layer $route_layer_min \
    -top_routing_layer $signal_layer_max \
    -output_drc $out_dir/${stage}_drc.rpt \
    -verbose 1
puts "$stage: detailed route done, [elapsed]"

# The router cures most antennas itself. What is left gets diodes and a
# second route, at most three times.
set antenna_rounds 0
set antenna_nets [check_antennas -report_file $out_dir/${stage}_antenna.rpt]
while {$antenna_nets > 0 && $antenna_rounds < 3} {
    incr antenna_rounds
    puts "$stage: $antenna_nets antenna violations, repair round $antenna_rounds"
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route \
        -bottom_routing_layer $route_layer_min \
        -top_routing_layer $signal_layer_max \
        -output_drc $out_dir/${stage}_drc.rpt \
        -verbose 1
    set antenna_nets [check_antennas -report_file $out_dir/${stage}_antenna.rpt]
}
puts "$stage: antenna violations $antenna_nets after $antenna_rounds repair rounds, [elapsed]"

# Each port pin lies on its pad's own pin, which joins them, but the router
# still drops a via beside them onto the pad's 3 um pin strip, where the
# rules want two cuts (MINIMUMCUT 2 WIDTH 1.4). Nets of a port and pads
# alone keep no wire.
set pad_nets 0
foreach net [$block getNets] {
    if {[llength [$net getBTerms]] == 0 || [$net getWire] eq "NULL"} {
        continue
    }
    set pads_only 1
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isPad]} {
            set pads_only 0
            break
        }
    }
    if {$pads_only} {
        odb::dbWire_destroy [$net getWire]
        incr pad_nets
    }
}
puts "$stage: wires of $pad_nets port nets removed"

# clock trunks at full width up to their pins; where a neighbouring pin
# leaves no room, the last 0.8 um before the pin stays narrow
source $flow_dir/trunk_wires.tcl
set trunk_report_dir $out_dir
widen_trunk_tapers $block [expr {round(0.8 * [$block getDbUnitsPerMicron])}]
puts "$stage: trunk wires widened, [elapsed]"

detailed_route -check_only -output_drc $out_dir/${stage}_drc.rpt -verbose 1
set report [open $out_dir/${stage}_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
puts "$stage: DRC markers $markers"
set wiring_faults [check_wiring]
puts "$stage: wiring faults $wiring_faults"

