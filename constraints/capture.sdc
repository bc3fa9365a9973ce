# capture clock on the core clock pin
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# test mode high puts the adc and link clock roots on core_clk and hands
# every reset to the pin
set_case_analysis 1 [get_ports test_mode]

# scan enable low selects the functional data of every flop
set_case_analysis 0 [get_ports scan_en]

# the tester holds reset released through the capture pulse
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [file normalize [info script]]] electrical.tcl]

# tester timing against the core_clk pin, as in shift
set capture_inputs [get_ports {flash_gate mbist_start adc0_data[*] adc1_data[*] adc2_data[*] adc3_data[*] link_in_valid link_in_data[*] link_out_ready}]
set_input_delay -clock core_clk -max 20.0 $capture_inputs
set_input_delay -clock core_clk -min 10.0 $capture_inputs
set_output_delay -clock core_clk -max 20.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]
