# the stages of every reset synchronizer
set reset_stages [get_cells {u_core.u_core_rst.stages* u_core.u_adc_rst.stages* u_core.u_link_rst.stages* u_core.u_ch*.u_core_reset.stages* u_core.u_ch*.u_adc_reset.stages*}]
set reset_stage_outputs [get_pins -of_objects $reset_stages -filter "direction == output"]
set chip_stage_outputs [get_pins {u_core.u_core_rst.stages*/Q u_core.u_adc_rst.stages*/Q u_core.u_link_rst.stages*/Q}]

# core_clk registers that each channel soft reset clears; the fanout stops
# at the first reset pins
set channel_domains {}
foreach channel {0 1 2 3} {
    set stages [get_cells u_core.u_ch${channel}.u_core_reset.stages*]
    set cleared $stages
    foreach pin [get_fanout -from [get_pins -of_objects $stages -filter "direction == output"] -endpoints_only -flat] {
        if {[string match */RESET_B [get_full_name $pin]]} {
            lappend cleared [get_cells -of_objects $pin]
        }
    }
    lappend channel_domains [get_cells u_core.channel_soft_reset?${channel}?*] $cleared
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

# A channel soft reset clears the core_clk registers of its own domain at
# once, and they stay cleared until the release that the synchronizer
# times, so what reaches their data pins through the clear arcs is not
# captured. Paths to every other register, to clock gates and to the SRAMs
# stay timed.
foreach {soft_reset cleared} $channel_domains {
    set_false_path -from $soft_reset -to $cleared
}

# The soft reset also asserts the adc_clk side at once, whether adc_clk runs
# or not, and its synchronized copy follows two adc_clk cycles later. What
# either reaches through the adc_clk synchronizer's clear arcs crosses
# between the clocks like the synchronizer's reset pins, and is bounded to
# one core clock period.
set adc_reset_starts [get_cells {u_core.channel_soft_reset* u_core.u_ch*.u_soft_reset_sync.q*}]
set adc_stage_outputs [get_pins {u_core.u_ch*.u_adc_reset.stages*/Q}]
set_max_delay 8.696 -ignore_clock_latency -from $adc_reset_starts -through $adc_stage_outputs
set_false_path -hold -from $adc_reset_starts -through $adc_stage_outputs
