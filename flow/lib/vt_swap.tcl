# SLEW REPAIR BY THRESHOLD VOLTAGE ON THE ROUTED DATABASE
# The last slew misses after routing are settled without moving a wire: the driver of each pin over
# the limit is swapped for its twin of a faster threshold voltage, which has the same footprint and
# pins. The timer must hold the routed design's extracted parasitics.

# Pins whose slew is over limit_ps at any loaded corner, read from the timer's violator report.
proc slew_violator_pins {limit_ps file} {
    set_max_transition $limit_ps [current_design]
    report_check_types -max_slew -violators -no_line_splits -digits 6 > $file
    set pins {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {![string match "*VIOLATED*" $line]} continue
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
            close $stream
            error "slew_violator_pins: cannot read line '$line' of $file"
        }
        lappend pins $pin
    }
    close $stream
    return [lsort -unique $pins]
}

# The master of the same function and size in another flavour, or nothing.
proc vt_twin {master_name from to} {
    if {![string match *_$from $master_name]} { return {} }
    set twin [string range $master_name 0 end-[string length $from]]$to
    set master [[ord::get_db] findMaster $twin]
    # A flavour may have layouts for cells whose timing the flow does not load.
    if {$master eq "NULL" || ![llength [get_lib_cells -quiet */$twin]]} { return {} }
    return $master
}

# Swaps the drivers of pins over limit_ps (the limit less a margin) from flavour from to flavour to,
# up to rounds times, and undoes a round whose swaps take hold below hold_floor_ps. Writes what it
# did to file and returns the pins still over the limit.
proc swap_slow_drivers {limit_ps margin_ps from to rounds hold_floor_ps file} {
    set out [open $file w]
    puts $out "# Drivers of pins over [expr {$limit_ps - $margin_ps}] ps of slew swapped from $from to $to."
    for {set round 1} {$round <= $rounds} {incr round} {
        set pins [slew_violator_pins [expr {$limit_ps - $margin_ps}] $file.violators]
        set swapped {}
        foreach name $pins {
            set pin [get_pins $name]
            set net [get_nets -of_objects $pin]
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set inst [sta::sta_to_db_inst [$driver instance]]
                if {[lsearch -exact [lmap pair $swapped {lindex $pair 0}] $inst] >= 0} continue
                set old [[$inst getMaster] getName]
                set twin [vt_twin $old $from $to]
                if {$twin eq {}} {
                    puts $out "round $round: [$inst getName] ($old) has no $to twin, left"
                    continue
                }
                $inst swapMaster $twin
                lappend swapped [list $inst $old]
                puts $out "round $round: [$inst getName] $old -> [$twin getName] for $name"
            }
        }
        if {![llength $swapped]} break
        set hold [sta::worst_slack -min]
        if {$hold < $hold_floor_ps} {
            foreach pair $swapped {
                lassign $pair inst old
                $inst swapMaster [[ord::get_db] findMaster $old]
            }
            puts $out "round $round: undone, hold would be [format %.1f $hold] ps"
            break
        }
    }
    set left [slew_violator_pins $limit_ps $file.violators]
    puts $out "pins over $limit_ps ps after the swaps: [llength $left]"
    close $out
    return $left
}

# HOLD REPAIR BY THE CAPTURE CLOCK ON THE ROUTED DATABASE
# The ECO's hold repair is timed on the first routes, and its own route can take a few picoseconds
# back. For each endpoint that holds by less than target_ps, the buffer that drives its capture
# clock pin takes its twin of a faster threshold voltage, which clocks the endpoint earlier without
# moving a wire. A swap stays only if the endpoint gains, the design's worst hold is no worse and the
# worst setup stays above setup_floor_ps (or no worse than before).
proc hold_endpoints_under {target_ps} {
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $target_ps -group_path_count 1000 -endpoint_path_count 1] {
        lappend endpoints [get_full_name [get_property $path_end endpoint]]
    }
    return $endpoints
}

proc capture_clock_driver {endpoint} {
    set inst [sta::sta_to_db_inst [[get_pins $endpoint] instance]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} { return [$driver getInst] }
        }
    }
    return NULL
}

proc swap_capture_clocks {target_ps setup_floor_ps from to file} {
    set out [open $file w]
    puts $out "# Capture clock buffers of endpoints holding by less than $target_ps ps swapped from $from to $to."
    foreach endpoint [hold_endpoints_under $target_ps] {
        set before [get_property [get_pins $endpoint] slack_min]
        set buffer [capture_clock_driver $endpoint]
        if {$buffer eq "NULL"} {
            puts $out "$endpoint: no clock buffer found, left"
            continue
        }
        set old [[$buffer getMaster] getName]
        set twin [vt_twin $old $from $to]
        if {$twin eq {}} {
            puts $out [format "%s: %.1f ps, %s (%s) has no %s twin, left" $endpoint $before [$buffer getName] $old $to]
            continue
        }
        set hold_before [sta::worst_slack -min]
        set setup_before [sta::worst_slack -max]
        $buffer swapMaster $twin
        set after [get_property [get_pins $endpoint] slack_min]
        set hold_after [sta::worst_slack -min]
        set setup_after [sta::worst_slack -max]
        set kept [expr {$after > $before && $hold_after >= $hold_before
            && ($setup_after >= $setup_floor_ps || $setup_after >= $setup_before)}]
        if {!$kept} { $buffer swapMaster [[ord::get_db] findMaster $old] }
        puts $out [format "%s: %.1f -> %.1f ps by %s %s -> %s; design hold %.1f -> %.1f, setup %.1f -> %.1f; %s" \
            $endpoint $before $after [$buffer getName] $old [$twin getName] $hold_before $hold_after \
            $setup_before $setup_after [expr {$kept ? "kept" : "undone"}]]
    }
    set left [hold_endpoints_under $target_ps]
    puts $out "hold endpoints under $target_ps ps after the swaps: [llength $left]"
    close $out
    return $left
}

# HOLD REPAIR BY THE DATA PATH ON THE ROUTED DATABASE
# Where the capture clock has no faster twin left, the cells of the endpoint's worst hold path, from
# the endpoint back to the launching register, take their twin of a slower threshold voltage, one at a
# time until the endpoint reaches target_ps. A swap stays on the same terms as a clock buffer's.
proc hold_path_cells {endpoint} {
    set path_end [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay min -group_path_count 1] 0]
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL"} continue
        if {[lsearch -exact $cells $inst] < 0} { lappend cells $inst }
    }
    return [lreverse $cells]
}

proc swap_data_paths {target_ps setup_floor_ps from to file} {
    set out [open $file w]
    puts $out "# Cells on the hold paths of endpoints holding by less than $target_ps ps swapped from $from to $to."
    foreach endpoint [hold_endpoints_under $target_ps] {
        foreach inst [hold_path_cells $endpoint] {
            set before [get_property [get_pins $endpoint] slack_min]
            if {$before >= $target_ps} break
            set old [[$inst getMaster] getName]
            set twin [vt_twin $old $from $to]
            if {$twin eq {}} continue
            set hold_before [sta::worst_slack -min]
            set setup_before [sta::worst_slack -max]
            $inst swapMaster $twin
            set after [get_property [get_pins $endpoint] slack_min]
            set hold_after [sta::worst_slack -min]
            set setup_after [sta::worst_slack -max]
            set kept [expr {$after > $before && $hold_after >= $hold_before
                && ($setup_after >= $setup_floor_ps || $setup_after >= $setup_before)}]
            if {!$kept} { $inst swapMaster [[ord::get_db] findMaster $old] }
            puts $out [format "%s: %.1f -> %.1f ps by %s %s -> %s; design hold %.1f -> %.1f, setup %.1f -> %.1f; %s" \
                $endpoint $before $after [$inst getName] $old [$twin getName] $hold_before $hold_after \
                $setup_before $setup_after [expr {$kept ? "kept" : "undone"}]]
        }
    }
    set left [hold_endpoints_under $target_ps]
    puts $out "hold endpoints under $target_ps ps after the swaps: [llength $left]"
    close $out
    return $left
}

# SETUP REPAIR BY THE DATA PATH ON THE ROUTED DATABASE
# The ECO repairs setup on its first routes, and its own route of every net takes some of it back
# (CL-10). For each endpoint whose setup slack is under target_ps, the cells of its worst setup path,
# from the endpoint back to the launching register, take their twin of a faster threshold voltage,
# one at a time until the endpoint reaches target_ps. A swap moves no wire. It stays only if the
# endpoint gains, the design's worst setup is no worse and the design's worst hold stays at least
# at hold_floor_ps or no worse than before.
proc setup_endpoints_under {target_ps} {
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $target_ps -group_path_count 1000 -endpoint_path_count 1] {
        lappend endpoints [get_full_name [get_property $path_end endpoint]]
    }
    return $endpoints
}

proc setup_path_cells {endpoint} {
    set path_end [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max -group_path_count 1] 0]
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL"} continue
        if {[lsearch -exact $cells $inst] < 0} { lappend cells $inst }
    }
    return [lreverse $cells]
}

proc swap_setup_paths {target_ps hold_floor_ps from to file} {
    set out [open $file w]
    puts $out "# Cells on the setup paths of endpoints with less than $target_ps ps of setup slack swapped from $from to $to."
    foreach endpoint [setup_endpoints_under $target_ps] {
        foreach inst [setup_path_cells $endpoint] {
            set before [get_property [get_pins $endpoint] slack_max]
            if {$before >= $target_ps} break
            set old [[$inst getMaster] getName]
            set twin [vt_twin $old $from $to]
            if {$twin eq {}} continue
            set hold_before [sta::worst_slack -min]
            set setup_before [sta::worst_slack -max]
            $inst swapMaster $twin
            set after [get_property [get_pins $endpoint] slack_max]
            set hold_after [sta::worst_slack -min]
            set setup_after [sta::worst_slack -max]
            set kept [expr {$after > $before && $setup_after >= $setup_before
                && ($hold_after >= $hold_floor_ps || $hold_after >= $hold_before)}]
            if {!$kept} { $inst swapMaster [[ord::get_db] findMaster $old] }
            puts $out [format "%s: %.1f -> %.1f ps by %s %s -> %s; design setup %.1f -> %.1f, hold %.1f -> %.1f; %s" \
                $endpoint $before $after [$inst getName] $old [$twin getName] $setup_before $setup_after \
                $hold_before $hold_after [expr {$kept ? "kept" : "undone"}]]
        }
    }
    set left [setup_endpoints_under $target_ps]
    puts $out "setup endpoints under $target_ps ps after the swaps: [llength $left]"
    close $out
    return $left
}
