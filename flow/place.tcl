set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set corners {slow fast}
source $flow_dir/libraries.tcl

set sdc constraints/func.sdc
if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
}
set out_dir build/pnr
read_db $out_dir/2_pdn.odb
read_sdc $sdc
source $flow_dir/rc.tcl

set_timing_derate -late [expr {1.0 + $ocv_derate}]
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# the wires between the pad cells and the ports carry the board's load and stay as drawn
set port_nets {}
foreach port [get_ports *] {
    lappend port_nets [get_nets -of_objects $port]
}
set_dont_touch $port_nets

# the chain tails drive the scan outputs from a tied input until the chains are stitched
set scan_tails {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {u_scan_tail_[0-9]+$} [$inst getName]]} {
        lappend scan_tails [$inst getName]
    }
}
if {[llength $scan_tails] != $scan_chains} {
    error "found [llength $scan_tails] scan chain tails, expected $scan_chains"
}
set_dont_touch [get_cells $scan_tails]

source $flow_dir/bands.tcl
create_bands
source $flow_dir/metal_options.tcl
place_metal_options

# Partial blockages hold the strips before the busiest SRAMs' pin edges to
# sram_strip_density for global placement, which would pack the bus logic
# there, and leave room for decap. They go before legalization, since the
# detailed placer takes a partial blockage for a full one. The SRAM pins lie
# on the lower edge of the macro, which MX turns up.
set block [ord::get_db_block]
set halo [expr {round($sram_halo * [$block getDbUnitsPerMicron])}]
set strip_depth [expr {round($sram_strip_depth * [$block getDbUnitsPerMicron])}]
set strip_blockages {}
foreach inst [$block getInsts] {
    set busy 0
    foreach pattern $busy_srams {
        if {[string match $pattern [$inst getName]]} {
            set busy 1
        }
    }
    if {!$busy || ![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set y0 [expr {[$box yMax] + $halo}]
        set y1 [expr {$y0 + $strip_depth}]
    } else {
        set y1 [expr {[$box yMin] - $halo}]
        set y0 [expr {$y1 - $strip_depth}]
    }
    set blockage [odb::dbBlockage_create $block [$box xMin] $y0 [$box xMax] $y1]
    $blockage setMaxDensity [expr {100.0 * $sram_strip_density}]
    lappend strip_blockages $blockage
}

global_placement -timing_driven -density $place_density
foreach blockage $strip_blockages {
    odb::dbBlockage_destroy $blockage
}
source $flow_dir/spares.tcl

estimate_parasitics -placement
repair_design
puts "bands: [join_bands] placed cells joined"
detailed_placement
check_placement -verbose

source $flow_dir/supplies.tcl

estimate_parasitics -placement
# setup binds at the slow corner, so the worst figures over both corners are the slow ones
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $out_dir/3_place.odb
write_db $out_dir/placed.odb
write_def $out_dir/placed.def
