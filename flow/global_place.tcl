set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set corners {slow fast}
source $flow_dir/libraries.tcl

set sdc constraints/func.sdc
if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
}
set start_db build/pnr/2_pdn.odb
if {[info exists ::env(START_DB)]} {
    set start_db $::env(START_DB)
}
set out_dir build/pnr
set report_dir $out_dir/global_place
file mkdir $report_dir
read_db $start_db

set block [ord::get_db_block]
set faults 0

proc fault {message} {
    puts "global place: FAULT $message"
    incr ::faults
}

# constraints: a warning while they are read, such as a name that matches
# nothing, leaves a command without effect
utl::teeStringBegin
read_sdc $sdc
set sdc_messages [utl::teeStringEnd]
foreach line [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $sdc_messages] {
    fault "constraints: $line"
}
source $flow_dir/rc.tcl

set_timing_derate -late [expr {1.0 + $ocv_derate}]
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# unconstrained endpoints; the scan inputs stay open until the chains are
# stitched, and an endpoint that a path delay bounds is listed all the same
check_setup -verbose -unconstrained_endpoints > $report_dir/unconstrained.rpt
set open_inputs 0
set unconstrained {}
set report [open $report_dir/unconstrained.rpt]
foreach line [split [read $report] \n] {
    if {$line eq "" || [regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $line]} {
        continue
    }
    if {![regexp {^  (\S+)$} $line -> endpoint]} {
        fault "unconstrained endpoints: unread line '$line'"
        continue
    }
    set slash [string last / $endpoint]
    if {$slash > 0} {
        set inst [$block findInst [string range $endpoint 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            fault "unconstrained endpoints: no instance for $endpoint"
            continue
        }
        set iterm [$inst findITerm [string range $endpoint [expr {$slash + 1}] end]]
        if {$iterm eq "NULL"} {
            fault "unconstrained endpoints: no pin $endpoint"
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            incr open_inputs
            continue
        }
        set object [get_pins $endpoint]
    } else {
        set object [get_ports $endpoint]
    }
    if {[llength $object] != 1} {
        fault "unconstrained endpoints: timing finds no $endpoint"
    } elseif {[llength [find_timing_paths -to $object -path_delay max]] == 0} {
        lappend unconstrained $endpoint
        if {[llength $unconstrained] >= 20} {
            break
        }
    }
}
close $report
foreach endpoint $unconstrained {
    fault "unconstrained endpoint $endpoint"
}
puts "global place: [llength $unconstrained] unconstrained endpoints, $open_inputs open inputs left out"

# the wires between the pad cells and the ports carry the board's load and stay as drawn
set port_nets {}
foreach port [get_ports *] {
    lappend port_nets [get_nets -of_objects $port]
}
set_dont_touch $port_nets

set scan_tails {}
foreach inst [$block getInsts] {
    if {[regexp {u_scan_tail_[0-9]+$} [$inst getName]]} {
        lappend scan_tails [$inst getName]
    }
}
set_dont_touch [get_cells $scan_tails]

source $flow_dir/bands.tcl
create_bands
source $flow_dir/metal_options.tcl
place_metal_options

global_placement -timing_driven -density $place_density
source $flow_dir/spares.tcl

# legalized, so that the placement check and the floorplan's keep-outs can judge it
puts "bands: [join_bands] placed cells joined"
detailed_placement

# macros: fixed, inside the core, on the site and row grid, upright and apart
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 9} {
    fault "macros: found [llength $macros], expected 9"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        fault "macros: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fault "macros: $name is turned [$inst getOrient]; its supply pins must run upright under the straps"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macros: $name reaches outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
        fault "macros: $name at ([$box xMin], [$box yMin]) is off the site grid"
    }
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fault "macros: [$first getName] overlaps [$second getName]"
        }
    }
}
if {[catch {check_placement -verbose -report_file_name $report_dir/placement.rpt} message]} {
    fault "placement: check_placement failed ($message), see $report_dir/placement.rpt"
}

# supplies: every supply pin on a supply net of its kind, and each net in one piece
set supply_pins 0
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName] ($type)"
        }
    }
}
foreach pin [lrange $open_supplies 0 19] {
    fault "supplies: $pin is on no supply net of its kind"
}
puts "global place: $supply_pins supply pins, [llength $open_supplies] not on a supply net"
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $report_dir/grid_$net.rpt} message]} {
        fault "supplies: check_power_grid on $net failed ($message), see $report_dir/grid_$net.rpt"
    }
}

if {$faults > 0} {
    error "global place: $faults faults"
}

write_db $out_dir/global_place.odb
write_def $out_dir/global_place.def
write_verilog $out_dir/global_place.v

# the proof of equivalence holds scan_en low, but the pad in between is a box
# to the checker, which also refuses open inputs: its copy of the netlist
# ties every scan enable and every open scan input low. check_floorplan.py
# traces the scan enables to their pad instead.
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L_LO] connect $tie_net
set scan_flops [dict values $scan_map]
set tied 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_flops} {
        continue
    }
    set scan_enable [$inst findITerm SCE]
    $scan_enable disconnect
    $scan_enable connect $tie_net
    set scan_input [$inst findITerm SCD]
    if {[$scan_input getNet] eq "NULL"} {
        $scan_input connect $tie_net
    }
    incr tied
}
write_verilog $out_dir/global_place.equiv.v
puts "global place: scan pins of $tied flops tied low in the copy for equivalence"
