# scan data pins
# The kit's scan flops check SCD against the clock whatever SCE holds. With
# scan_en held low by case analysis every flop's mux selects D, so no data
# reaches a register through SCD in these modes, and the shift mode times
# these pins. Their hold checks are dropped here. A full false path would
# also drop the bound on the chain links that cross between clock trees, so
# every path into SCD keeps a bound of one link_clk period, measured without
# clock latency, which the chain heads meet after the link inputs' 26 ns.
# Before the flops are swapped for scan flops there is no SCD pin and
# nothing is set.
set scan_data_pins [get_pins -quiet */SCD]
if {[llength $scan_data_pins]} {
    set_max_delay 40.0 -ignore_clock_latency -to $scan_data_pins
    set_false_path -hold -to $scan_data_pins
}
