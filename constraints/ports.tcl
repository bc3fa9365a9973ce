# adc data, double data rate against the adc_clk pin
set adc_data [get_ports {adc0_data[*] adc1_data[*] adc2_data[*] adc3_data[*]}]
set_input_delay -clock adc_clk -max 4.5 $adc_data
set_input_delay -clock adc_clk -min 1.0 $adc_data
set_input_delay -clock adc_clk -clock_fall -max 4.5 -add_delay $adc_data
set_input_delay -clock adc_clk -clock_fall -min 1.0 -add_delay $adc_data

# backplane link against the link_clk pin
set link_inputs [get_ports {link_in_valid link_in_data[*] link_out_ready}]
set_input_delay -clock link_clk -max 26.0 $link_inputs
set_input_delay -clock link_clk -min 0.0 $link_inputs

set link_outputs [get_ports {link_out_valid link_out_data[*]}]
set_output_delay -clock link_clk -max 26.0 $link_outputs
set_output_delay -clock link_clk -min 0.0 $link_outputs

# mbist_done and mbist_fail hold for thousands of cycles once set and the
# tester reads them at leisure, so they are bounded to one core clock period
# from their registers instead of taking a budget on core_clk
set mbist_status [get_ports {mbist_done mbist_fail}]
set_max_delay 8.696 -ignore_clock_latency -to $mbist_status

# flash gate, driven with the high half after the rising edge of the adc_clk
# pin; its first timebase flop keeps the hold check that fixes the sample
# the flash bit lands on
set flash_gate [get_ports flash_gate]
set_input_delay -clock adc_clk -max 4.5 $flash_gate
set_input_delay -clock adc_clk -min 1.0 $flash_gate

# rst_n and mbist_start have no clock outside the chip and each lands only
# on a synchronizer, so they are bounded to one core clock period for a
# known release and sampling latency, and carry no hold check
set async_inputs [get_ports {rst_n mbist_start}]
set_max_delay 8.696 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
