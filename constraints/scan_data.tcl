# scan data pins
# The kit's scan flops check SCD against the clock whatever SCE holds. With
# scan_en held low by case analysis every flop's mux selects D, so no data
# reaches a register through SCD in these modes; the shift mode times these
# pins. Before the flops are swapped for scan flops there is no SCD pin and
# nothing is set.
set scan_data_pins [get_pins -quiet */SCD]
if {[llength $scan_data_pins]} {
    set_false_path -to $scan_data_pins
}
