# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 400 [get_ports {tx_valid tx_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {tx_valid tx_data[*]}]
set_output_delay {*}$core -max 500 [get_ports {dac_valid dac_code[*]}]
set_output_delay {*}$core -min 0 [get_ports {dac_valid dac_code[*]}]

# LOOPBACK
set observation [at_mean_arrival obs_clk]
set_input_delay {*}$observation -max 550 [get_ports {obs_valid obs_data[*]}]
set_input_delay {*}$observation -min 0 [get_ports {obs_valid obs_data[*]}]

# APB AND INTERRUPT
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$apb -max 1800 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 1800 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# TEST
# The last two chains belong to obs_clk and pclk, every other chain to clk.
set chains [llength [get_ports scan_in*]]
set_input_delay {*}$core -max $enable_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain == $chains - 2} {
    set chain_clock $observation
  } elseif {$chain == $chains - 1} {
    set chain_clock $apb
  } else {
    set chain_clock $core
  }
  set_input_delay {*}$chain_clock -max $test_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_clock -max $test_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
# Each reset pin is asynchronous to its clock and enters a reset synchronizer. Its delay is bounded by
# one period of that clock, and no hold check applies.
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n] ;# asynchronous reset pin, no hold relation
set_max_delay [get_property [get_clocks obs_clk] period] -ignore_clock_latency -from [get_ports obs_rst_n]
set_false_path -hold -from [get_ports obs_rst_n] ;# asynchronous reset pin, no hold relation
set_max_delay [get_property [get_clocks pclk] period] -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn] ;# asynchronous reset pin, no hold relation

# CROSSINGS
# clk and obs_clk are asynchronous. The capture crosses as synchronized toggles with data held stable,
# so each direction is bounded by one destination period and has no hold check.
set_max_delay [get_property [get_clocks obs_clk] period] -ignore_clock_latency -from [get_clocks clk] -to [get_clocks obs_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks obs_clk] ;# asynchronous crossing
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_clocks obs_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks obs_clk] -to [get_clocks clk] ;# asynchronous crossing

# clk and pclk are asynchronous. The register bridge crosses as synchronized toggles with data held
# stable, so each direction is bounded by one destination period and has no hold check.
set_max_delay [get_property [get_clocks pclk] period] -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk] ;# asynchronous crossing
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk] ;# asynchronous crossing

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have a typical view only, so they carry the wider derate.
set macro_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells
# Their setup and hold checks carry it too: the hold check of an SRAM input grows from 50 to 55 ps,
# as the plan counts it. An early check derate scales the hold check, so it is above one here.
set_timing_derate -cell_check -early 1.10 $macro_cells
set_timing_derate -cell_check -late 1.10 $macro_cells
