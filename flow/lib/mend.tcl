# ROUTING MEND
# Routes again in detail the nets that the block's mend list names, for a violation that sign-off's
# routing check found and the detailed route did not count. Those nets lose their wires and keep
# their global routes; every other net keeps its wires. This OpenROAD's router still works every
# region in its first pass (CL-2), so the stage takes most of the memory of a whole detailed route,
# but it moves only what it meets. No cell changes here.
#
# After the route the stage checks the spacing rules in a box around each mended net's global route
# with the router's own checker, and stops on any violation there or in the router's final count.
# With MEND_CHECK_ONLY=1 the stage only runs that check on its input, which shows the check failing
# on run r37's patch database: it finds the corner spacing that sign-off found there
# (runs/r38/mend_check_before.txt).
source flow/lib/open.tcl
source flow/lib/report.tcl
source flow/lib/reroute.tcl
set block_dir $::env(BLOCK_DIR)
set ::clock_tree_built 1

read_db $::env(IN_ODB)
set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
source $block_dir/route.tcl
source $block_dir/mend.tcl

set nets {}
foreach name $mend_nets {
    set net [[block] findNet $name]
    if {$net eq "NULL"} { error "mend: the database holds no net $name" }
    if {![llength [$net getGuides]]} { error "mend: net $name has no global route" }
    lappend nets $net
}
set check_only [expr {[info exists ::env(MEND_CHECK_ONLY)] && $::env(MEND_CHECK_ONLY) eq "1"}]

# DETAILED ROUTE
if {!$check_only} {
    puts "mend: wires of [clear_wires $nets] of [llength $nets] listed nets cleared"
    detailed_route -output_drc $::env(OUT_DIR)/mend_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
    set left [drt::detailed_route_num_drvs]
    puts "mend: the router counts $left violations after its last pass"
    if {$left != 0} { error "mend: the router left $left violations ($::env(OUT_DIR)/mend_drc.rpt)" }
}

# SPACING CHECK AROUND THE MENDED NETS
# The box around each net's global route, which holds its wires, widened by the margin, is checked
# with every shape in it.
set report [open $::env(OUT_DIR)/mend_check.rpt w]
set seen [dict create]
foreach net $nets {
    if {[$net getWire] eq "NULL"} { error "mend: net [$net getName] has no wires" }
    set boxes [lmap guide [$net getGuides] {$guide getBox}]
    set margin [dbu $mend_check_margin]
    set area [list [expr {[::tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]] - $margin}] \
                   [expr {[::tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]] - $margin}] \
                   [expr {[::tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]] + $margin}] \
                   [expr {[::tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]] + $margin}]]
    set file $::env(OUT_DIR)/mend_check_[$net getName].rpt
    file delete $file
    drt::check_drc -box $area -output_file $file
    if {![file exists $file]} { error "mend: the spacing check wrote no report for [$net getName]" }
    set fh [open $file]
    set text [read $fh]
    close $fh
    set count [regexp -all -line {^violation type:} $text]
    puts $report [format "%s: %d violations in (%.3f %.3f) - (%.3f %.3f) um" [$net getName] $count \
        {*}[lmap value $area {um $value}]]
    puts -nonewline $report $text
    # Boxes overlap, so a violation is counted once by its type, nets, box and layer.
    set entries [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*} $text]
    if {[llength $entries] != $count} { error "mend: [llength $entries] of $count violations in $file read" }
    foreach entry $entries { dict set seen $entry 1 }
}
close $report
set found [dict size $seen]
puts "mend: $found violations around the mended nets"
if {$found} { error "mend: $found violations around the mended nets ($::env(OUT_DIR)/mend_check.rpt)" }
if {$check_only} {
    puts "mend: check only, nothing written"
    exit 0
}
save_stage mend

# AFTER
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::rcx_rules
write_spef $::env(OUT_DIR)/mend_after.spef
foreach corner $::flow_corners {
    read_spef -corner $corner $::env(OUT_DIR)/mend_after.spef
}
read_constraints
set_propagated_clock [all_clocks]
report_stage mend $::env(UNITS)
