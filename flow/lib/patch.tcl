# POST-ROUTE PATCH
# The timing ECO routes every net again after its repairs, and that route can leave a few long nets
# over the slew limit (CL-13). Its timer also reads the constraints before the extraction, so the
# register that each port budget counts from is chosen on estimated clock wires, which put the scan
# inputs' hold up to 33 ps on the safe side of sign-off's (CL-14). This stage works on the ECO's
# routed database and its extraction:
#  - the constraints are read after the extraction, so that each port budget counts from the register
#    nearest the clock's mean arrival on the extracted clock tree, as in sign-off;
#  - every input port whose net meets a cell other than a buffer gets a buffer of its own (the scan
#    stage stitches each chain's first flop to its scan input directly);
#  - slew, capacitance and fanout are repaired on the extracted wires, and the loads that the repair
#    leaves slow get a buffer of their own;
#  - endpoints of input ports that hold by less than a margin get delay cells in front of them;
# Every net gets a new global route first, and the nets of new, resized or moved cells new ones again
# after the changes; then every net is routed again in detail along its global route.
source flow/lib/open.tcl
source flow/lib/report.tcl
source flow/lib/reroute.tcl
set block_dir $::env(BLOCK_DIR)
set ::clock_tree_built 1

read_db $::env(IN_ODB)
set_parasitics
set_repair_cells
source $block_dir/route.tcl
source $block_dir/patch.tcl
source flow/lib/vt_swap.tcl

# The ECO's guides are not taken over: in run r35 its hold repair turned 48,636 cells that its global
# routes did not follow (CL-16).
start_reroute patch

# Nets that this stage changes are estimated from placement; every other net keeps the extraction.
estimate_parasitics -placement
foreach corner $::flow_corners {
    read_spef -corner $corner $::env(ECO_SPEF)
}
read_constraints
set_propagated_clock [all_clocks]

# A point inside the core nearest the given point, in microns.
proc core_point {x y} {
    set core [[block] getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    return [list [um $x] [um $y]]
}

# PORT BUFFERS
# Each input port that switches and meets anything but a buffer gets a buffer of the given cell
# beside its pin, which drives every former load. The kit's buffers are the BUF cells and the hold
# buffers (HB), which the hold repair puts at most input ports. Clock ports are left to the clock
# tree. An output port driven by anything but a buffer stops the stage, since the flow never leaves
# one so. Writes what it did to file and returns the number of buffers added.
proc is_buffer_master {master} {
    return [expr {[string match BUF* [$master getName]] || [string match HB* [$master getName]]}]
}

proc buffer_bare_ports {cell file} {
    set out [open $file w]
    puts $out "# Input ports meeting a cell other than a buffer, each given a $cell beside its pin."
    if {![llength [get_lib_cells */$cell]]} { error "buffer_bare_ports: no Liberty cell $cell" }
    set added 0
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        set bterm [[block] findBTerm $name]
        if {$bterm eq "NULL"} { error "buffer_bare_ports: no block terminal for $name" }
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set loads {}
        set bare 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend loads [$iterm getInst]/[[$iterm getMTerm] getName]
            if {![is_buffer_master [[$iterm getInst] getMaster]]} { set bare 1 }
        }
        if {!$bare} continue
        set box [$bterm getBBox]
        set location [core_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
        }
        incr added
        set buffer port_buffer_$added
        insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $buffer -net_name ${buffer}_net -location $location
        puts $out [format "%s: %d loads (%s) behind %s at %s um" $name [llength $pins] [join [lmap pin $pins {get_full_name $pin}] " "] $buffer $location]
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set net [[[block] findBTerm $name] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![is_buffer_master [[$iterm getInst] getMaster]]} {
                close $out
                error "buffer_bare_ports: output $name is driven by [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]), not a buffer"
            }
        }
    }
    puts $out "buffers added: $added"
    close $out
    return $added
}

# HOLD AT PORT PATHS
# Each endpoint of an input port that holds by less than margin_ps at either corner gets a delay cell
# of its own in front of it, as long as its setup slack exceeds setup_floor_ps, for at most rounds
# rounds. Writes what it did to file and returns the number of cells added.
proc delay_port_endpoints {margin_ps setup_floor_ps cell rounds file} {
    set out [open $file w]
    puts $out "# Endpoints of input ports holding by less than $margin_ps ps, each given a $cell of its own, at most $rounds rounds."
    if {![llength [get_lib_cells */$cell]]} { error "delay_port_endpoints: no Liberty cell $cell" }
    set added 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set endpoints {}
        foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -slack_max $margin_ps \
                              -group_path_count 10000 -endpoint_path_count 1] {
            lappend endpoints [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]
        }
        if {![llength $endpoints]} break
        foreach {endpoint start} $endpoints {
            set pin [get_pins $endpoint]
            set hold [get_property $pin slack_min]
            set setup [get_property $pin slack_max]
            if {$setup < $setup_floor_ps} {
                puts $out [format "round %d: %s from %s: hold %.1f ps, setup %.1f ps under %s ps, left" $round $endpoint $start $hold $setup $setup_floor_ps]
                continue
            }
            set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
            incr added
            set name port_hold_$added
            insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net \
                -location [list [um [lindex $location 0]] [um [lindex $location 1]]]
            puts $out [format "round %d: %s from %s: hold %.1f -> %.1f ps, setup %.1f -> %.1f ps by %s" $round $endpoint $start \
                $hold [get_property [get_pins $endpoint] slack_min] $setup [get_property [get_pins $endpoint] slack_max] $name]
        }
    }
    puts $out "cells added: $added"
    close $out
    return $added
}

# SLOW LOADS
# The resizer judges a net's slew on the extraction but plans its buffers on estimated wires, and it
# leaves a net whose estimate is fast: on run r35's ECO database it left 14 loads of one BUFx24 wire
# buffer at up to 351 ps at SS (CL-13), and the patch's route took them to 356 ps. So each net whose
# loads are still over limit_ps less margin_pct after the repair gets a buffer of the given cell at
# the centre of those loads, which then drives them alone. Writes what it did to file and returns the
# number of buffers added.
proc buffer_slow_loads {limit_ps margin_pct cell file} {
    set out [open $file w]
    set threshold [expr {$limit_ps * (100 - $margin_pct) / 100.0}]
    puts $out "# Loads over $threshold ps of slew at any corner after the repair, given a $cell of their own for each net."
    if {![llength [get_lib_cells */$cell]]} { error "buffer_slow_loads: no Liberty cell $cell" }
    set pins [slew_violator_pins $threshold $::env(OUT_DIR)/patch_slow_loads.violators]
    set nets [dict create]
    foreach name $pins {
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "input"} {
            puts $out "$name: a driver's pin, left to the repair"
            continue
        }
        dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set added 0
    dict for {net loads} $nets {
        set x 0.0
        set y 0.0
        foreach pin $loads {
            set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
            set x [expr {$x + [lindex $location 0]}]
            set y [expr {$y + [lindex $location 1]}]
        }
        set location [core_point [expr {round($x / [llength $loads])}] [expr {round($y / [llength $loads])}]]
        incr added
        set name slow_load_$added
        insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name -net_name ${name}_net -location $location
        puts $out [format "%s: %d loads (%s) behind %s at %s um" $net [llength $loads] \
            [join [lmap pin $loads {get_full_name $pin}] " "] $name $location]
    }
    # The threshold served the search; Liberty's limit stands again for the reports.
    set_max_transition $limit_ps [current_design]
    puts $out "buffers added: $added"
    close $out
    return $added
}

# BEFORE
report_stage patch_before $::env(UNITS)
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $::env(OUT_DIR)/patch_before_electrical.rpt

# Each instance's master, place and orientation before the patch. From here the global router
# records every net that the patch changes.
set before [placement_record]
global_route -start_incremental

set added [buffer_bare_ports $patch_port_buffer_cell $::env(OUT_DIR)/patch_port_buffers.rpt]
puts "patch: $added input ports given a buffer"
repair_design -slew_margin $patch_slew_margin -verbose
set added [buffer_slow_loads $patch_slew_limit $patch_slew_margin $patch_slow_load_cell $::env(OUT_DIR)/patch_slow_loads.rpt]
puts "patch: $added nets with slow loads given a buffer at their loads"
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
set added [delay_port_endpoints $patch_port_hold_margin $patch_port_hold_setup_floor $patch_port_hold_cell \
    $patch_port_hold_rounds $::env(OUT_DIR)/patch_port_hold.rpt]
puts "patch: $added delay cells put in front of port endpoints under the hold margin"
set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]

# LEGALISATION
# Cells that the patch left alone are locked, so that only new and resized cells move.
lassign [legalise_changes $before {100 20}] restored moved
puts "patch: $restored locked cells turned back to their orientation, $moved locked cells moved by the placer"

# The nets of every added, resized or moved instance.
set touched_insts [changed_instances $before]
set touched_nets [nets_of_instances $touched_insts]
set cleared [clear_wires [dict values $touched_nets]]
set out [open $::env(OUT_DIR)/patch_touched.rpt w]
puts $out "# Instances added, resized or moved by the patch, and the nets routed again."
foreach name [lsort $touched_insts] { puts $out "instance $name" }
foreach name [lsort [dict keys $touched_nets]] { puts $out "net $name" }
close $out
puts "patch: [llength $touched_insts] instances added, resized or moved; [dict size $touched_nets] nets, $cleared of them had wires"
if {[llength $touched_insts] > $patch_max_instances} {
    error "patch: [llength $touched_insts] instances touched, more than the $patch_max_instances that a patch may change"
}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(OUT_DIR)/congestion_patch.rpt
global_connect
check_global_routes patch

# DETAILED ROUTE
# This OpenROAD's router has no route among kept wires (CL-2): its first pass works every region and
# rips up what it meets. Run on r35's ECO database with only the touched nets cleared, it held 42 GB
# at a fifth of that pass and then stopped on an untouched net, whose flop's scan enable pin it found
# without an access point (DRT-1231). So, as in the timing ECO, every net is routed again along its
# global route (every net lost its wires before the new global route; this clears any that came back).
puts "patch: wires of [clear_wires [[block] getNets]] further nets cleared; every net is routed again along its guides"
detailed_route -output_drc $::env(OUT_DIR)/patch_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
save_stage patch

# AFTER
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::rcx_rules
write_spef $::env(OUT_DIR)/patch_after.spef
foreach corner $::flow_corners {
    read_spef -corner $corner $::env(OUT_DIR)/patch_after.spef
}
report_stage patch $::env(UNITS)
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $::env(OUT_DIR)/patch_electrical.rpt
report_checks -path_delay min -from [all_inputs -no_clocks] -group_path_count 10 -digits 1 > $::env(OUT_DIR)/patch_port_hold_after.rpt
