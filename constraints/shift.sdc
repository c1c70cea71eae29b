# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name obs_clk -period 10000 [get_ports obs_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST PINS
set_case_analysis 1 [get_ports test_mode] ;# shift mode holds the reset pipelines inactive
set_case_analysis 1 [get_ports scan_en] ;# shift mode selects the scan inputs of every flop
set test_budget 4000
set enable_budget 4000

source constraints/interfaces.sdc
