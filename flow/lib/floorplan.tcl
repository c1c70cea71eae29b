source flow/lib/open.tcl
set block_dir $::env(BLOCK_DIR)

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints
set_repair_cells

# NETLIST AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "netlist area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# OUTLINE AND KEEP-OUT
source $block_dir/floorplan.tcl
set_parasitics

# SCAN FLOPS
source $block_dir/scan.tcl
scan_swap

# MACROS, TAPS, GRID AND PINS
source $block_dir/macros.tcl
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO)
source $block_dir/pdn.tcl
source $block_dir/pins.tcl

save_stage floorplan
