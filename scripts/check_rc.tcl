source flow/lib/open.tcl
set ::clock_tree_built 1
read_db $::env(IN_ODB)
set out $::env(OUT_DIR)

# FUNCTIONAL MODE
# Read as sign-off reads it, with the test pins held.
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_parasitics
source $::env(RC_FIT)

set failures 0
proc verdict {item ok detail} {
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

# Total wire capacitance in fF under the parasitics last loaded.
proc wire_capacitance {} {
    set scene [sta::cmd_scene]
    set total 0.0
    foreach net [get_nets *] {
        set total [expr {$total + 1e15 * [sta::Net_wire_capacitance $net $scene max]}]
    }
    return $total
}

proc slack_of {pin} {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { return {} }
    return $slack
}

# PLACEMENT ESTIMATE
# For the record only, since the guides' estimate is the last one before extraction. It comes first,
# since a later placement estimate would keep the nets' values from the guides.
estimate_parasitics -placement
set placement_total [wire_capacitance]

# EXTRACTION BY LAYER
set extracted [dict create]
set file [open $::env(RC_LAYERS)]
gets $file
while {[gets $file line] >= 0} {
    lassign $line class layer count microns femtofarads ohms
    set previous [expr {[dict exists $extracted $layer] ? [dict get $extracted $layer] : 0.0}]
    dict set extracted $layer [expr {$previous + $femtofarads}]
}
close $file
set layer_total [tcl::mathop::+ {*}[dict values $extracted]]
puts [format "placement estimate: %.1f fF, %.1f%% off the extraction" $placement_total \
    [expr {100.0 * ($placement_total - $layer_total) / $layer_total}]]

# EXTRACTED TIMING
read_spef $::env(SPEF)
set spef_total [wire_capacitance]
verdict extraction:layers [expr {abs($spef_total - $layer_total) <= 0.005 * $spef_total}] \
    [format "%.1f fF read from the SPEF, %.1f fF in the layer table" $spef_total $layer_total]

set ranked {}
foreach pin [sta::endpoints] {
    set slack [slack_of $pin]
    if {$slack ne ""} { lappend ranked [list $pin $slack] }
}
set worst [lrange [lsort -real -index 1 $ranked] 0 999]

# ESTIMATED TIMING
# The estimate that the flow makes after global routing, from the routed database's own guides. It
# warns of each pin that lies off its net's guides (EST-0026), and its wire then falls short of the
# routed wire: run r36's guides missed the pins of 48,636 cells that the timing ECO had turned after
# its global route, and its estimate came out 22% under the extraction (CL-16). So any such pin fails
# the check, since the estimate then does not stand for the routes that the router followed.
utl::redirectStringBegin
estimate_parasitics -global_routing
set messages [utl::redirectStringEnd]
set missing [regexp -all {EST-0026} $messages]
if {$missing} {
    puts [join [lrange [split $messages \n] 0 4] \n]
}
set estimate_total [wire_capacitance]
verdict estimate:pins [expr {$missing == 0}] [expr {$missing ? \
    "$missing warnings EST-0026, each a pin off its net's global route (the log stops after 1,000)" : \
    "every pin on its net's global route"}]
set rows {}
foreach entry $worst {
    lassign $entry pin extracted_slack
    set estimated_slack [slack_of $pin]
    if {$estimated_slack eq ""} {
        lappend rows [list [get_full_name $pin] $extracted_slack none none 1e9]
        continue
    }
    set difference [expr {$estimated_slack - $extracted_slack}]
    lappend rows [list [get_full_name $pin] $extracted_slack $estimated_slack $difference [expr {abs($difference)}]]
}
set rows [lsort -real -decreasing -index 4 $rows]
set outside 0
foreach row $rows {
    if {[lindex $row 4] > 15.0} { incr outside }
}

set file [open $out/check_rc_endpoints.rpt w]
puts $file [format "%-72s %10s %10s %10s" endpoint extract_ps estimate_ps diff_ps]
foreach row $rows {
    puts $file [format "%-72s %10.1f %10s %10s" {*}[lrange $row 0 1] {*}[lmap value [lrange $row 2 3] {
        expr {$value eq "none" ? $value : [format %.1f $value]}
    }]]
}
close $file

set compared [lsearch -all -inline -not -index 3 $rows none]
if {[llength $compared]} {
    set average [expr {[tcl::mathop::+ {*}[lmap row $compared {lindex $row 3}]] / [llength $compared]}]
    puts [format "slack: estimate minus extraction %.1f ps on average, largest %.1f ps at %s" \
        $average [lindex $compared 0 3] [lindex $compared 0 0]]
}
verdict slack:endpoints [expr {[llength $rows] == 1000}] "[llength $rows] endpoints compared, the worst by extracted setup slack"
verdict slack:difference [expr {[llength $rows] && $outside == 0}] "$outside of [llength $rows] differ by more than 15 ps"

# CAPACITANCE BY LAYER
# Each layer's share of the estimate is taken with every other layer's capacitance set to zero.
set scene [sta::cmd_scene]
set layers {M1 M2 M3 M4 M5 M6 M7}
set fitted [dict create]
foreach layer $layers {
    set capacitance [est::layer_capacitance [[ord::get_db_tech] findLayer $layer] $scene]
    dict set fitted $layer [sta::capacitance_sta_ui [expr {$capacitance * [sta::distance_ui_sta 1.0]}]]
}
set estimated [dict create]
foreach layer $layers {
    foreach other $layers {
        set_layer_rc -layer $other -capacitance [expr {$other eq $layer ? [dict get $fitted $layer] : 0.0}]
    }
    estimate_parasitics -global_routing
    dict set estimated $layer [wire_capacitance]
}

set results {}
puts [format "%-6s %12s %12s %8s" layer extract_ff estimate_ff diff_%]
foreach layer [lsort -dictionary [lsort -unique [concat $layers [dict keys $extracted]]]] {
    set extract [expr {[dict exists $extracted $layer] ? [dict get $extracted $layer] : 0.0}]
    set estimate [expr {[dict exists $estimated $layer] ? [dict get $estimated $layer] : 0.0}]
    # A layer with under 1 fF in both, such as M1 under a lowest signal layer of M2, carries no wire.
    if {$extract < 1.0 && $estimate < 1.0} continue
    set percent [expr {$extract > 0.0 ? 100.0 * ($estimate - $extract) / $extract : 100.0}]
    puts [format "%-6s %12.1f %12.1f %8.1f" $layer $extract $estimate $percent]
    lappend results [list capacitance:$layer [expr {abs($percent) <= 5.0}] [format "%.1f%% off the extraction" $percent]]
}
set layer_sum [tcl::mathop::+ {*}[dict values $estimated]]
puts [format "%-6s %12.1f %12.1f %8.1f" total $layer_total $layer_sum [expr {100.0 * ($layer_sum - $layer_total) / $layer_total}]]
foreach result $results {
    verdict {*}$result
}
# The layers' estimates must add up to the whole estimate within the 0.5% allowed between the
# extraction's layer table and its SPEF; where they don't, a part of the estimate sits on no layer
# and the split by layer cannot judge it (run r36: 5.5% apart).
verdict capacitance:sum [expr {abs($estimate_total - $layer_sum) <= 0.005 * $estimate_total}] \
    [format "%.1f fF in the whole estimate, %.1f fF in its layers, %.2f%% apart" $estimate_total $layer_sum \
        [expr {100.0 * ($layer_sum - $estimate_total) / $estimate_total}]]

puts "check_rc: $failures failed"
exit [expr {$failures ? 1 : 0}]
