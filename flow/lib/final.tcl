source flow/lib/open.tcl
source flow/lib/report.tcl
set ::clock_tree_built 1

# ROUTED EXTRACTION
# The swaps below move no wire, so they are timed on the extraction of these very wires that the
# stage before wrote. It is read before the constraints, so that each port budget counts from the
# register nearest the clock's mean arrival on the extracted tree, as in sign-off.
read_db $::env(IN_ODB)
set_parasitics
set_repair_cells
foreach corner $::flow_corners {
    read_spef -corner $corner $::env(ROUTE_SPEF)
}
read_constraints
set_propagated_clock [all_clocks]
source flow/lib/vt_swap.tcl
source $::env(BLOCK_DIR)/final.tcl

# SETUP REPAIR
# The ECO's route of every net can take back more setup than its margin (run r34: from +50 ps on
# the first routes to -3.1 ps). Cells on the paths still short take a faster threshold voltage.
# Done before the hold swaps, whose setup floor then guards what this gained.
set short [swap_setup_paths $setup_swap_target $setup_swap_hold_floor $vt_swap_from $vt_swap_to \
    $::env(OUT_DIR)/final_setup_swap.rpt]
puts "final: [llength $short] endpoints have less than $setup_swap_target ps of setup slack after the data path swaps"

# HOLD REPAIR
# The ECO's own route can take back a few picoseconds of the hold that it repaired on the first
# routes. Capture clocks of the endpoints still short are made earlier by a faster leaf buffer.
for {set round 1} {$round <= $hold_swap_rounds} {incr round} {
    set short [swap_capture_clocks $hold_swap_target $hold_swap_setup_floor $vt_swap_from $vt_swap_to \
        $::env(OUT_DIR)/final_hold_swap_$round.rpt]
    if {![llength $short]} break
}
puts "final: [llength $short] endpoints hold by less than $hold_swap_target ps after the clock buffer swaps"
# Then cells on the hold paths of the endpoints still short, for the same number of rounds. A swap
# stays only if the design's worst hold is no worse; while another endpoint is the worst, a swap that
# helps its own endpoint can read a hair worse there through the changed pin load and be undone, and
# the next round tries it again once that endpoint is mended.
for {set round 1} {$round <= $hold_swap_rounds && [llength $short]} {incr round} {
    set short [swap_data_paths $hold_swap_target $hold_swap_setup_floor $vt_swap_from $hold_path_flavour \
        $::env(OUT_DIR)/final_hold_path_swap_$round.rpt]
}
puts "final: [llength $short] endpoints hold by less than $hold_swap_target ps after the data path swaps"

# SLEW REPAIR
# The timing ECO routes every net again after its slew repair, which can leave a few pins over the
# limit (FP-21). Their drivers take a faster threshold voltage.
set left [swap_slow_drivers $vt_swap_limit $vt_swap_margin $vt_swap_from $vt_swap_to $vt_swap_rounds \
    $vt_swap_hold_floor $::env(OUT_DIR)/final_vt_swap.rpt]
puts "final: [llength $left] pins over $vt_swap_limit ps of slew after the threshold-voltage swaps"

# FILL
# Only the plain fillers go in after routing. They carry nothing but the rails, where decap cells
# could break spacing to the wires beside them. Each Vt flavour needs its own fillers (DPL-0050).
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]]} { lappend fillers [$master getName] }
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches.
save_stage final
write_def $::env(OUT_DIR)/final.def
set physical [list]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match FILLER* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(OUT_DIR)/final.v

# REPORTS
# Timing of the routed design on the kit's extraction rules, slow corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::rcx_rules
write_spef $::env(OUT_DIR)/final_flow.spef
# Read into each corner. Read once without a corner, the fast corner's hold read 3.7 ps on run r22's
# ECO database where an extraction timed with the fast corner alone reads 5.3 ps.
foreach corner $::flow_corners {
    read_spef -corner $corner $::env(OUT_DIR)/final_flow.spef
}
report_stage final $::env(UNITS)
report_macro_hold_buffers $::env(OUT_DIR)/final_macro_hold.rpt
