set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set corners {}
source $flow_dir/libraries.tcl

set out_dir build/pnr
read_def $out_dir/eco.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# cells only, spare groups in the first highlight colour and decap in the second
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
select -type Inst -name decap_* -highlight 1
select -type Inst -name spare_* -highlight 0
gui::clear_selections
save_image -width 480 -area $area $out_dir/spares_small.png

exit
