# Every crossing between core_clk, adc_clk and link_clk is bounded to one
# core clock period, the shortest of the three, with no hold check. A Gray
# pointer then reaches its synchronizer well within one period of either
# clock, and a FIFO word or held count settles before the synchronized
# pointer or acknowledge that releases it.

# two-flop synchronizers, first stage; the flash gate's is timed on adc_clk
set sync_inputs [get_pins {u_core.u_ch*.meta*/D u_core.u_link_*.meta*/D u_core.u_mbist.*.meta*/D}]
set_max_delay 8.696 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# sample fifo words, adc_clk to core_clk
set sample_words [get_cells {u_core.u_ch*.u_fifo.slots*}]
set_max_delay 8.696 -ignore_clock_latency -from $sample_words -to [get_clocks core_clk]
set_false_path -hold -from $sample_words -to [get_clocks core_clk]

# operation fifo words, link_clk to core_clk
set operation_words [get_cells {u_core.u_link_rx.u_op_fifo.storage*}]
set_max_delay 8.696 -ignore_clock_latency -from $operation_words -to [get_clocks core_clk]
set_false_path -hold -from $operation_words -to [get_clocks core_clk]

# record fifo words, core_clk to link_clk
set record_words [get_cells {u_core.u_link_tx.u_fifo.storage*}]
set_max_delay 8.696 -ignore_clock_latency -from $record_words -to [get_clocks link_clk]
set_false_path -hold -from $record_words -to [get_clocks link_clk]

# link discard count, link_clk to core_clk after the reset acknowledge
set discard_count [get_cells {u_core.u_link_tx.link_discards*}]
set_max_delay 8.696 -ignore_clock_latency -from $discard_count -to [get_cells {u_core.u_link_tx.discards*}]
set_false_path -hold -from $discard_count -to [get_cells {u_core.u_link_tx.discards*}]

# channel soft resets, core_clk, asserting the adc_clk reset synchronizers;
# the release comes from the synchronized copy, so removal is not checked
set soft_resets [get_cells {u_core.channel_soft_reset*}]
set adc_reset_pins [get_pins {u_core.u_ch*.u_adc_reset.stages*/RESET_B}]
set_max_delay 8.696 -ignore_clock_latency -from $soft_resets -to $adc_reset_pins
set_false_path -hold -from $soft_resets -to $adc_reset_pins
