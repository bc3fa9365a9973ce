set constraints [file dirname [file normalize [info script]]]

source $constraints/clocks_func.tcl

# While the test runs, every collar holds its memory in bist mode and keeps
# the functional enable low, so only the bist pins are timed into the SRAMs.
set_case_analysis 1 [get_pins {u_core.*.sram_bist_en$*/Q u_core.*.func_block$*/Q}]

source $constraints/electrical.tcl
source $constraints/ports.tcl
source $constraints/crossings.tcl
source $constraints/resets.tcl
source $constraints/scan_data.tcl
