# the stages of every reset synchronizer
set reset_stages [get_cells {u_core.u_core_rst.stages* u_core.u_adc_rst.stages* u_core.u_link_rst.stages* u_core.u_ch*.u_core_reset.stages* u_core.u_ch*.u_adc_reset.stages*}]
set reset_stage_outputs [get_pins -of_objects $reset_stages -filter "direction == output"]
set chip_stage_outputs [get_pins {u_core.u_core_rst.stages*/Q u_core.u_adc_rst.stages*/Q u_core.u_link_rst.stages*/Q}]

# registers that each channel soft reset clears, on both clocks; the fanout
# stops at the first reset pins
set channel_domains {}
foreach channel {0 1 2 3} {
    set soft_reset [get_cells u_core.channel_soft_reset?${channel}?*]
    set sources [concat [get_pins -of_objects $soft_reset -filter "direction == output"] \
        [get_pins u_core.u_ch${channel}.u_*_reset.stages*/Q]]
    set cleared {}
    foreach pin [get_fanout -from $sources -endpoints_only -flat] {
        if {[string match */RESET_B [get_full_name $pin]]} {
            lappend cleared [get_cells -of_objects $pin]
        }
    }
    lappend channel_domains [concat $soft_reset [get_cells u_core.u_ch${channel}.u_soft_reset_sync.q*]] $cleared
}

# A synchronizer stage loads a constant 1 or the stage before, and both
# stages share one reset pin, so neither output ever falls at a clock edge.
# Their outputs fall only through the clear arc.
set_false_path -from $reset_stages -fall_through $reset_stage_outputs

# The chip reset's assertion reaches data pins and outputs through the
# registers it clears. Every register there is cleared too, or has no reset
# and may hold any value, as at power-up, and the release comes at least
# 200 ns later, so these paths are bounded to one link_clk period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n] -through $chip_stage_outputs

# A channel soft reset clears the registers of its own domain at once, and
# they stay cleared until the release that the synchronizers time, so what
# reaches their data pins through the clear arcs is not captured. The
# synchronized copy on adc_clk rises two adc_clk cycles into the 16 core
# cycles of the soft reset, while the core_clk side is already cleared.
# Paths to every other register, to clock gates and to the SRAMs stay timed.
foreach {soft_resets cleared} $channel_domains {
    set_false_path -from $soft_resets -to $cleared
}

# The soft reset asserts the adc_clk side at once, whether adc_clk runs or
# not, so what it reaches there beyond the cleared registers is a crossing
# like the synchronizer's reset pins, bounded to one core clock period.
set soft_resets [get_cells {u_core.channel_soft_reset*}]
set adc_stage_outputs [get_pins {u_core.u_ch*.u_adc_reset.stages*/Q}]
set_max_delay 8.696 -ignore_clock_latency -from $soft_resets -through $adc_stage_outputs
set_false_path -hold -from $soft_resets -through $adc_stage_outputs
