# core clock
create_clock -name core_clk -period 8.696 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# adc forwarded clock
create_clock -name adc_clk -period 20.0 [get_ports adc_clk]
set_clock_uncertainty -setup 0.6 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_clk]

# link clock
create_clock -name link_clk -period 40.0 [get_ports link_clk]
set_clock_uncertainty -setup 1.2 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# test mode low selects adc_clk and link_clk at the root muxes and keeps the
# reset synchronizers and clock gates in their functional form
set_case_analysis 0 [get_ports test_mode]

# scan enable is low outside scan shift
set_case_analysis 0 [get_ports scan_en]
