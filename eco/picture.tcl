set flow_dir [file normalize flow]
source $flow_dir/settings.tcl
set corners {}
source $flow_dir/libraries.tcl

set out_dir build/eco/layout
read_def $out_dir/atrium.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# the spare cells that the change uses and the nets it rerouted, over the
# other spares
set report [open $out_dir/eco_nets.txt]
gets $report
set nets {}
while {[gets $report line] >= 0} {
    lappend nets [lindex $line 0]
}
close $report
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
select -type Inst -name spare_* -highlight 1
foreach net $nets {
    select -type Net -name $net -highlight 0
}
set edits [open build/eco/edits.txt]
while {[gets $edits line] >= 0} {
    set name [lindex $line 1]
    if {[string match spare_* $name]} {
        select -type Inst -name $name -highlight 0
    }
}
close $edits
gui::clear_selections
save_image -width 960 -area $area $out_dir/change.png

exit
