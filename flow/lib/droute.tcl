source flow/lib/open.tcl
source flow/lib/report.tcl
set block_dir $::env(BLOCK_DIR)
set ::clock_tree_built 1
load_stage $::env(IN_ODB)
set_propagated_clock [all_clocks]
source $block_dir/route.tcl

# DETAILED ROUTE
# The layers come from set_routing_layers, which load_stage has run.
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -droute_end_iter $first_route_end_iteration -verbose 1
save_stage route
