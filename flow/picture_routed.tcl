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

# the viewer draws nothing without an explicit area when it has no window
save_image -width 480 -area $area $out_dir/routed_small.png

exit
