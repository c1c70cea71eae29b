source flow/lib/open.tcl
source flow/lib/report.tcl
set block_dir $::env(BLOCK_DIR)
load_stage $::env(IN_ODB)
source $block_dir/clock.tcl
source $block_dir/margins.tcl

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_tree_buffers -root_buf $clock_root_buffer -sink_clustering_enable {*}$clock_tree_flags
detailed_placement -max_displacement {2000 400}

# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -verbose
# The kit's delay cells serve hold repair only.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 10 -verbose
set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

report_stage cts $::env(UNITS)
report_macro_hold_buffers $::env(OUT_DIR)/cts_macro_hold.rpt
report_clock_skew > $::env(OUT_DIR)/cts_skew.rpt
save_stage cts
