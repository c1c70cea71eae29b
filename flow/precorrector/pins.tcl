# PIN REGIONS
# Transmit, clk and rst_n enter over the filter on the north edge, and the DAC codes leave under it on
# the south edge, west of the history and so west of the keep-out. Loopback enters on the east edge
# above the keep-out, clear of the capture macros. APB, interrupt and test pins are on the west edge.
set core [[block] getCoreArea]
set filter_x0 [expr {[um [$core xMin]] + 1.0}]
set filter_x1 [expr {[um [[[lindex [find_macros fakeram_256x128] 0] getBBox] xMin]] - 1.0}]
set north_x1 $filter_x1
foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMax] == [$core yMax]} {
        set north_x1 [expr {min($north_x1, [um [$box xMin]] - 1.0)}]
    }
}
set keepout_top [um [[[lindex [[block] getBlockages] 0] getBBox] yMax]]

set_io_pin_constraint -pin_names [get_ports {clk rst_n tx_valid tx_data[*]}] -region top:$filter_x0-$north_x1
set_io_pin_constraint -pin_names [get_ports {dac_valid dac_code[*]}] -region bottom:$filter_x0-$filter_x1
set_io_pin_constraint -pin_names [get_ports {obs_clk obs_rst_n obs_valid obs_data[*]}] \
    -region right:[expr {$keepout_top + 1.0}]-[expr {[um [$core yMax]] - 1.0}]
set_io_pin_constraint -pin_names [get_ports {pclk presetn psel penable pwrite paddr[*] pwdata[*] pstrb[*]
    pprot[*] prdata[*] pready pslverr irq test_mode scan_en scan_in[*] scan_out[*]}] -region left:*

set excluded {}
foreach inst [find_macros fakeregfile_64x64] {
    set box [$inst getBBox]
    lappend excluded -exclude right:[expr {[um [$box yMin]] - 1.0}]-[expr {[um [$box yMax]] + 1.0}]
}
place_pins -hor_layers M4 -ver_layers M5 {*}$excluded
