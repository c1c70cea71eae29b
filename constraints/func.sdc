# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name obs_clk -period 1000 [get_ports obs_clk]
create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk obs_clk}]
set_clock_uncertainty -setup 120 [get_clocks pclk]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST PINS
# The flow reads this mode with FLOW_SCAN_FREE set and leaves both pins free, so that the shift paths
# get hold repair together with the functional ones.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports test_mode] ;# functional mode, reset pipelines active
  set_case_analysis 0 [get_ports scan_en] ;# functional mode, scan inputs unused
} else {
  # Both pins only change at the 10 ns shift clock, so the flow bounds them by that period into
  # every domain. For these two pins it also replaces the one-period crossing bounds.
  set_max_delay 10000 -from [get_ports {scan_en test_mode}]
}
set test_budget 400

source constraints/interfaces.sdc
