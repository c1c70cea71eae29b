# Wire capacitance of the routed block by the number of loads on a net: the kit's extraction against
# the estimate that the flow makes after global routing, with the block's RC fit. A report for
# requirement 5's slack comparison, which a per-layer fit alone does not settle; it judges nothing.
source flow/lib/open.tcl
set ::clock_tree_built 1
read_db $::env(IN_ODB)
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_parasitics
source $::env(RC_FIT)

proc wire_capacitance {net} {
    return [expr {1e15 * [sta::Net_wire_capacitance $net [sta::cmd_scene] max]}]
}

read_spef $::env(SPEF)
set nets [get_nets *]
set extracted [dict create]
foreach net $nets {
    dict set extracted [get_full_name $net] [wire_capacitance $net]
}
estimate_parasitics -global_routing

# Nets in classes by their number of loads: 1, 2, 3 to 4, 5 to 8 and so on.
set bounds {1 2 4 8 16 32 64 128}
set sums [dict create]
foreach net $nets {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    set bound [lindex $bounds end]
    foreach candidate $bounds {
        if {$loads <= $candidate} { set bound $candidate; break }
    }
    if {$loads > $bound} { error "rc_by_fanout: net [get_full_name $net] has $loads loads, beyond the classes" }
    dict incr count $bound
    foreach {key value} [list extract [dict get $extracted [get_full_name $net]] estimate [wire_capacitance $net]] {
        dict set sums $bound $key [expr {([dict exists $sums $bound $key] ? [dict get $sums $bound $key] : 0.0) + $value}]
    }
}
set file [open $::env(OUT_FILE) w]
puts $file [format "%-10s %8s %12s %12s %8s" loads nets extract_ff estimate_ff diff_%]
set low 1
foreach bound $bounds {
    if {[dict exists $sums $bound]} {
        set extract [dict get $sums $bound extract]
        set estimate [dict get $sums $bound estimate]
        set percent [expr {$extract > 0.0 ? 100.0 * ($estimate - $extract) / $extract : 0.0}]
        puts $file [format "%-10s %8d %12.1f %12.1f %8.1f" [expr {$low == $bound ? $bound : "$low-$bound"}] \
            [dict get $count $bound] $extract $estimate $percent]
    }
    set low [expr {$bound + 1}]
}
close $file
