set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set corners {}
source $flow_dir/libraries.tcl

set out_dir build/pnr
read_def $out_dir/placed.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns_box {box} {
    return [list \
        [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
        [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

# the viewer draws nothing without an explicit area when it has no window
save_image -width 1200 -area [microns_box [$block getDieArea]] $out_dir/placed.png
save_image -width 480 -area [microns_box [$block getDieArea]] $out_dir/placed_small.png

# density of the channel bands, in bins of 20 um
gui::set_heatmap Placement GridX 20
gui::set_heatmap Placement GridY 20
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::dump_heatmap Placement $out_dir/density.csv
save_image -width 600 -area [microns_box [$block getCoreArea]] $out_dir/density.png

exit
