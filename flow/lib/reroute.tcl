# ROUTING AGAIN AFTER CHANGES ON A ROUTED DATABASE
# Procedures of the stages that change a routed database and route it again: the timing ECO and the
# post-route patch. Such a stage
#  1. clears every net's wires and gives every net a new global route (start_reroute),
#  2. records the placement (placement_record) and makes its changes with the global router's
#     incremental mode on,
#  3. legalises the new and resized cells with the others locked (legalise_changes),
#  4. ends the incremental mode, which gives the changed nets new global routes, checks that every
#     pin lies on its net's global route (check_global_routes), and routes every net in detail.
# The guides that the global router writes are the routes that later estimates of the routed
# database start from, such as the estimate that requirement 5 compares with the extraction.

# Destroys the wires of the given nets, special nets aside, and returns how many had wires.
proc clear_wires {nets} {
    set cleared 0
    foreach net $nets {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    return $cleared
}

# Clears every net's wires and routes every net globally afresh, so that each route meets its pins
# where the cells stand now. The guides of a routed database are not enough: built from them, a tree
# can miss pins, and a repair then stops (RSZ-0074, run r19), and guides that the incremental mode
# left behind a change that it did not see miss the moved pins (CL-16). The global route
# takes about a minute and a half on this block. It may end with a few gcells over capacity, which
# the detailed route judges. No congestion report is named here: when one was (run r17e), the
# incremental updates during repair wrote a report under a stray name into the working folder.
proc start_reroute {stage} {
    puts "$stage: wires of [clear_wires [[block] getNets]] nets cleared before a new global route of every net"
    global_route -congestion_iterations 50 -allow_congestion
}

# Each instance's master, place and orientation.
proc placement_record {} {
    set record [dict create]
    foreach inst [[block] getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $record
}

# Legalises the cells that the stage added or resized, with every other placed cell locked, so that
# only those move. This OpenROAD's hold repair (repair_timing -hold) legalises every cell itself as it
# works, and turns each cell that the mirroring optimisation had flipped back to its row's own
# orientation on the same site: 47,051 cells in a probe of run r35's timing ECO (48,636 in the ECO
# itself). The global router's incremental mode does not see a turned cell, so their nets kept global
# routes that miss the moved pins (CL-16). Each locked cell that the placer left on its site therefore
# gets its recorded orientation back, on its recorded site (setOrient alone keeps the cell's origin and
# shifts it by its width). Returns how many cells were turned back and how many locked cells the
# placer moved all the same.
proc legalise_changes {record max_displacement} {
    set locked {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![dict exists $record $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $record $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement -max_displacement $max_displacement
    set restored 0
    set moved 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
        lassign [dict get $record [$inst getName]] master location orient
        if {[$inst getLocation] ne $location} {
            incr moved
        } elseif {[$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation {*}$location
            incr restored
        }
    }
    check_placement -verbose
    return [list $restored $moved]
}

# Names of the instances added, resized, moved or turned since the record.
proc changed_instances {record} {
    set changed {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $record $name] && [dict get $record $name] eq $now} continue
        lappend changed $name
    }
    return $changed
}

# The signal nets of the named instances, as a dictionary from name to net.
proc nets_of_instances {names} {
    set nets [dict create]
    foreach name $names {
        foreach iterm [[[block] findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

# Stops the stage when any pin lies off its net's global route. The estimate from the global routes
# warns of each such pin (EST-0026), and the detailed router reaches the pin anyway, so that nothing
# else shows it; run r36's final database had at least 1,000 such pins, and its estimate 22% less
# wire capacitance than its extraction (CL-16). This leaves the estimate in place of any parasitics
# read before.
proc check_global_routes {stage} {
    utl::redirectStringBegin
    estimate_parasitics -global_routing
    set text [utl::redirectStringEnd]
    set missing [regexp -all {EST-0026} $text]
    puts "$stage: [expr {$missing ? $missing : "no"}] pins off their nets' global routes (EST-0026)"
    if {$missing} {
        puts [join [lrange [split $text \n] 0 9] \n]
        error "$stage: $missing pins lie off their nets' global routes"
    }
}
