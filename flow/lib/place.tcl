source flow/lib/open.tcl
source flow/lib/report.tcl
set block_dir $::env(BLOCK_DIR)
load_stage $::env(IN_ODB)
source $block_dir/scan.tcl
source $block_dir/margins.tcl

# GLOBAL PLACEMENT
global_placement -skip_io -density $::env(PLACE_DENSITY)
source $block_dir/pins.tcl
buffer_ports
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
scan_stitch $::env(SYNCHRONIZERS)
global_connect

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole block, whose nets then span the die.
# Every tied pin gets a tie cell of its own beside it.
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100 -verbose

# DETAILED PLACEMENT
# Repair can drop a buffer deep in the keep-out, where no row lies within the default reach.
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_stage place $::env(UNITS)
check_setup -verbose > $::env(OUT_DIR)/place_check_setup.rpt
save_stage place
