set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set corners {}
source $flow_dir/libraries.tcl

set out_dir build/pnr
read_def $out_dir/groute.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns_box {box} {
    return [list \
        [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
        [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

# The viewer keeps no routes from the DEF, so the open router routes the
# same placement again with the same layers and capacities for the map.
source $flow_dir/route_layers.tcl
set_thread_count 4
global_route -allow_congestion

gui::set_heatmap Routing rebuild
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::dump_heatmap Routing $out_dir/congestion.csv
save_image -width 1200 -area [microns_box [$block getCoreArea]] $out_dir/congestion.png

exit
