set constraints [file dirname [file normalize [info script]]]

source $constraints/clocks_func.tcl
source $constraints/electrical.tcl
source $constraints/ports.tcl
source $constraints/crossings.tcl
source $constraints/resets.tcl
source $constraints/scan_data.tcl
