# TIMING ECO ON THE ROUTED DATABASE
# Repairs the setup and hold misses that remain after detailed routing, timed on the kit's extraction
# of the routed wires, which gives the sign-off command's slack (run r15: -160.6 ps setup and -11.2 ps
# hold at both). Repair and legalisation change only the cells and nets that they touch; detailed
# routing then runs again along the global routes, new ones for the touched nets.
source flow/lib/open.tcl
source flow/lib/report.tcl
source flow/lib/port_skew.tcl
source flow/lib/reroute.tcl
set block_dir $::env(BLOCK_DIR)
set ::clock_tree_built 1
load_stage $::env(IN_ODB)
set_propagated_clock [all_clocks]
source $block_dir/route.tcl
source $block_dir/eco.tcl

# The kit's rules hold one process corner, so both corners read the same extraction.
proc read_extraction {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $::env(OUT_DIR)/$name.spef
    foreach corner $::flow_corners {
        read_spef -corner $corner $::env(OUT_DIR)/$name.spef
    }
}

# HOLD DELAY CELLS AT SCAN INPUTS
# The resizer's hold repair judges a delay cell at a driver against the setup slack of the driver's
# worst load. A scan input driven straight from another register's output shares its driver with that
# register's functional loads, whose setup is tight, so the repair leaves it under its margin even
# when the scan input itself has hundreds of ps of setup slack (CL-11). Each scan input still under
# margin_ps gets a delay cell of its own in front of it (the driver's other loads stay on the driver),
# as long as its own setup slack exceeds setup_floor_ps; a further round puts another in front of it
# if it is still under the margin. Writes what it did to file and returns the number of cells added.
proc delay_scan_inputs {margin_ps setup_floor_ps cell rounds file} {
    set out [open $file w]
    puts $out "# Scan inputs holding by less than $margin_ps ps, each given a $cell of its own, at most $rounds rounds."
    set added 0
    set master [get_lib_cells */$cell]
    if {![llength $master]} { error "delay_scan_inputs: no Liberty cell $cell" }
    for {set round 1} {$round <= $rounds} {incr round} {
        set endpoints {}
        foreach path_end [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 10000 -endpoint_path_count 1] {
            set endpoint [get_full_name [get_property $path_end endpoint]]
            if {[string match */SI $endpoint]} { lappend endpoints $endpoint }
        }
        if {![llength $endpoints]} break
        foreach endpoint $endpoints {
            set pin [get_pins $endpoint]
            set hold [get_property $pin slack_min]
            set setup [get_property $pin slack_max]
            if {$setup < $setup_floor_ps} {
                puts $out [format "round %d: %s: hold %.1f ps, setup %.1f ps under %s ps, left" $round $endpoint $hold $setup $setup_floor_ps]
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            set location [$inst getLocation]
            incr added
            set name scan_hold_$added
            insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net \
                -location [list [um [lindex $location 0]] [um [lindex $location 1]]]
            set after [get_property [get_pins $endpoint] slack_min]
            set setup_after [get_property [get_pins $endpoint] slack_max]
            puts $out [format "round %d: %s: hold %.1f -> %.1f ps, setup %.1f -> %.1f ps by %s" \
                $round $endpoint $hold $after $setup $setup_after $name]
        }
    }
    puts $out "cells added: $added"
    close $out
    return $added
}

# BEFORE
read_extraction eco_before
report_stage eco_before $::env(UNITS)

# Each instance's master, place and orientation before repair.
set before [placement_record]

# PORT REGISTERS
# Registers on port paths clocked too early for the port budgets get a delay on their clock pin
# first, on the extracted wires, so that repair sees the clock as it will stay. This comes before the
# global router starts: with its incremental mode on, inserting a buffer crashed in the legaliser's
# check of macro positions (Opendp::pointOffMacro, run r19's first ECO). The buffers stand on their
# registers until the legalisation below.
set delayed [balance_port_registers $port_skew_static $port_skew_target $port_skew_cell $port_skew_rounds \
    $::env(OUT_DIR)/eco_port_skew.rpt]
puts "eco: $delayed buffers delay the clock of early port registers"

# REPAIR
# Repair needs global routes of every net, and without any the router's callbacks crash on the first
# resized cell. So every net loses its wires and gets a new global route, the incremental route
# records the changes, and the extraction is read again over the estimates. The router routes only
# nets without wires, and a routed net whose guides reach only some of its pins stops repair
# (RSZ-0074, run r19's second ECO). The detailed route below routes every net again along these
# routes in any case.
start_reroute eco
global_route -start_incremental
estimate_parasitics -global_routing

# New global routes of nets that repair leaves alone can take lower layers than the first ones, and
# long nets then come out slower than on the first routes' extraction (FP-21, run r19: 172 to 336 ps at
# one pin). So slew is repaired on these routes first, with the global-route stage's margin.
repair_design -slew_margin $route_slew_margin -verbose

# The extraction then stands for every net but those that this repair changed, which keep their old
# wire without the loads that moved to new buffers (STA-1651 for each such load), a pessimistic view
# until repair touches them again.
foreach corner $::flow_corners {
    read_spef -corner $corner $::env(OUT_DIR)/eco_before.spef
}
# Slew, capacitance and fanout first, on the extracted wires: the estimates of global route left
# 463 pins over the slew limit in run r17e.
repair_design -slew_margin $eco_slew_margin -verbose
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin $eco_hold_margin -max_iterations $eco_hold_iterations -verbose
if {[info exists eco_scan_hold_cell]} {
    set added [delay_scan_inputs $eco_hold_margin $eco_scan_hold_setup_floor $eco_scan_hold_cell \
        $eco_scan_hold_rounds $::env(OUT_DIR)/eco_scan_hold.rpt]
    puts "eco: $added hold delay cells put in front of scan inputs under the hold margin"
}
set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]

# LEGALISATION
# Cells that repair left alone are locked, so that only new and resized cells move, and keep their
# orientation (CL-16). New cells may move up to 100 um across and 20 um up or down: within 50 and
# 10 um, 23 of 385 hold buffers at the memories' pins found no free site (DPL-0036, run r18's first
# ECO).
lassign [legalise_changes $before {100 20}] restored moved
puts "eco: $restored locked cells turned back to their orientation, $moved locked cells moved by the placer"

# The nets of every added, resized or moved instance, counted and cleared first.
set touched_insts [changed_instances $before]
set touched_nets [nets_of_instances $touched_insts]
set cleared [clear_wires [dict values $touched_nets]]
puts "eco: [llength $touched_insts] instances added, resized or moved; [dict size $touched_nets] nets, $cleared of them had wires"
# The touched nets' new global routes may leave a few gcells over capacity near the memories' pins,
# where the hold buffers crowd (GRT-0116 in run r18's second ECO, 232 hold buffers). The detailed
# route below routes every net again and reports any violation that remains.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(OUT_DIR)/congestion_eco.rpt
global_connect
check_global_routes eco

# DETAILED ROUTE
# The detailed router takes the nets that have guides and no wires, and this OpenROAD's router does
# not route a few nets among kept wires cleanly: with the other nets' guides cleared, its first pass
# on run r17 counted 2.7 million violations against their wires. So no net keeps its wires (all were
# cleared before the global route; this clears any that came back), and the whole design is routed
# again along the global routes.
puts "eco: wires of [clear_wires [[block] getNets]] further nets cleared; every net is routed again along its guides"
detailed_route -output_drc $::env(OUT_DIR)/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
save_stage eco

# AFTER
read_extraction eco_after
report_stage eco $::env(UNITS)
report_macro_hold_buffers $::env(OUT_DIR)/eco_macro_hold.rpt
