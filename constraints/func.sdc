# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name obs_clk -period 1000 [get_ports obs_clk]
create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk obs_clk}]
set_clock_uncertainty -setup 120 [get_clocks pclk]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST PINS
# The flow reads this mode with FLOW_SCAN_FREE set and leaves both pins free, so that the shift paths
# get hold repair together with the functional ones. They are then timed as ordinary core inputs.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports test_mode] ;# functional mode, reset pipelines active
  set_case_analysis 0 [get_ports scan_en] ;# functional mode, scan inputs unused
}
set test_budget 400
# Both test pins are static in functional operation. The flow times them at the core clock only to
# repair hold on the shift paths, and a budget of 100 ps leaves room for the tree that buffers scan_en
# to every scan flop.
set enable_budget 100

source constraints/interfaces.sdc
