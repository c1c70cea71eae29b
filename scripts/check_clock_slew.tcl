source $::env(TECH_TCL)
set corner $::env(CORNER)
set sdc $::env(MODE_SDC)
set mode [file rootname [file tail $sdc]]
set report_file $::env(OUT_DIR)/clock_${mode}_${corner}.rpt

if {![file exists $::env(CHECK_DB)]} {
    puts "FAIL clock:database: $::env(CHECK_DB) missing"
    exit 1
}

# LIBRARIES AND DATABASE
# One corner per session, as sign-off reads them. The macros' one view serves both corners.
suppress_message STA 1212
suppress_message STA 1140
foreach lib [concat [set libs_$corner] $macro_libs] {
    read_liberty $lib
}
read_db $::env(CHECK_DB)

# PARASITICS
set spef [expr {[info exists ::env(SPEF_[string toupper $corner])] ? $::env(SPEF_[string toupper $corner]) : ""}]
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" || [llength [$net getGuides]]} {
        set routed 1
        break
    }
}
source $rc_tcl
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {$spef ne ""} {
    if {![file exists $spef]} {
        puts "FAIL clock:parasitics: $spef missing"
        exit 1
    }
    read_spef $spef
    set parasitics "extracted ($spef)"
} elseif {$routed} {
    if {[catch {estimate_parasitics -global_routing} message]} {
        puts "FAIL clock:parasitics: the database is routed, no SPEF was given and no estimate from its global routes: $message"
        exit 1
    }
    set parasitics "global routing estimate"
} else {
    # The tree is not routed yet, so its wires are estimated on M5 as the flow does.
    source $::env(BLOCK_DIR)/clock.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate, the database has no routing"
}

# CONSTRAINTS
# The SDC is read as sign-off reads it, with the test pins held by the mode's case analysis.
set clock_limits {}
rename set_max_transition check_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
        foreach clock [get_clocks [lindex [lsearch -all -inline -not -glob $args -*] 1]] {
            set name [get_name $clock]
            if {![dict exists $::clock_limits $name] || $value < [dict get $::clock_limits $name]} {
                dict set ::clock_limits $name $value
            }
        }
    }
    uplevel 1 [list check_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# CLOCK NETWORK
# Walks from each clock's source port through buffers, inverters and clock gates to the clock
# pins of registers and macros.
proc cell_kind {cell} {
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|HB)} $master]} { return buffer }
    if {[regexp {^(INV|CKINV)} $master]} { return inverter }
    if {[regexp {^ICG} $master]} { return gate }
    if {[string match fake* $master]} { return macro }
    if {[regexp {^(DFF|SDF)} $master]} { return register }
    return other
}

proc net_loads {net} {
    return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

set network {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks {}
    set seen {}
    set queue {}
    foreach source [get_property $clock sources] {
        dict set network $name [get_full_name $source] [list port $source]
        set port_net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
        lappend queue [get_nets [$port_net getName]]
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [net_loads $net] {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq "" || $cell eq "NULL"} continue
            set kind [cell_kind $cell]
            if {($kind eq "gate" && [get_property $pin lib_pin_name] ne "CLK")
                || ($kind eq "register" && ![get_property $pin is_register_clock])} {
                set kind other
            }
            dict set network $name [get_full_name $pin] [list $kind $pin]
            if {$kind in {buffer inverter gate}} {
                # The tree builder's dummy loads leave their outputs unconnected
                set output [get_pins -of_objects $cell -filter "direction == output"]
                set output_net [get_nets -quiet -of_objects $output]
                if {$output_net eq "" || $output_net eq "NULL"} continue
                dict set network $name [get_full_name $output] [list $kind $output]
                lappend queue $output_net
            } elseif {$kind in {register macro}} {
                lappend sinks $pin
            }
        }
    }
    dict set clock_sinks $name $sinks
}

# GATES HELD OPEN
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, as in shift, and leaves the
# registers behind it without a clock arrival. The gate passes the clock either way, so SE is set
# to 0 on those gates alone, which times their branches as the silicon clocks them.
proc finite {value} {
    return [expr {![catch {expr {abs($value) < 1e20}} ok] && $ok}]
}

set held {}
dict for {name pins} $network {
    dict for {pin_name entry} $pins {
        lassign $entry kind pin
        if {$kind eq "gate" && [get_property $pin direction] eq "output" && ![finite [get_property $pin arrival_max_rise]]} {
            lappend held [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == SE"]
        }
    }
}
if {[llength $held]} {
    suppress_message STA 1521
    set_case_analysis 0 $held
}

# SLEW AND INSERTION DELAY
proc worst_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set out [open $report_file w]
puts $out "Clock network in mode $mode at corner $corner, parasitics: $parasitics"
puts $out ""
puts $out [format "%-8s %-9s %6s %11s %9s  %s" clock pins count max_slew_ps limit_ps worst_pin]
set over_limit 0
set unread 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set limit [expr {[dict exists $clock_limits $name] ? [dict get $clock_limits $name] : "none"}]
    set count {}
    set worst {}
    dict for {pin_name entry} [dict get $network $name] {
        lassign $entry kind pin
        set slew [worst_slew $pin]
        # A slew of zero is what OpenSTA gives beyond a cell's tables, so it counts as unread.
        if {![finite $slew] || $slew <= 0} {
            if {[incr unread] <= 20} { puts "FAIL clock:slew: $name $pin_name has no slew" }
            continue
        }
        dict incr count $kind
        if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slew $pin_name]
        }
        if {$limit ne "none" && $slew > $limit} {
            if {[incr over_limit] <= 20} {
                puts [format "FAIL clock:slew: %s %s %.1f ps over %s ps" $name $pin_name $slew $limit]
            }
        }
    }
    foreach kind {port buffer inverter gate register macro other} {
        if {![dict exists $count $kind]} continue
        lassign [dict get $worst $kind] slew pin_name
        puts $out [format "%-8s %-9s %6d %11.1f %9s  %s" $name $kind [dict get $count $kind] $slew $limit $pin_name]
    }
}

puts $out ""
puts $out [format "%-8s %6s %10s %10s %10s" clock sinks min_ps mean_ps max_ps]
set unclocked 0
set empty 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies {}
    foreach pin [dict get $clock_sinks $name] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![finite $early] || ![finite $late]} {
            if {[incr unclocked] <= 20} { puts "FAIL clock:latency: $name [get_full_name $pin] has no clock arrival" }
            continue
        }
        lappend latencies [expr {($early + $late) / 2.0}]
    }
    if {![llength $latencies]} {
        puts "FAIL clock:latency: $name reaches no register or macro"
        incr empty
        continue
    }
    puts $out [format "%-8s %6d %10.1f %10.1f %10.1f" $name [llength $latencies] [tcl::mathfunc::min {*}$latencies] \
        [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [tcl::mathfunc::max {*}$latencies]]
}
puts $out ""
puts $out "Latency is the rising edge's arrival at each register and macro clock pin, midway between early and late."
if {[llength $held]} {
    puts $out "SE was set to 0 on [llength $held] clock gates whose test enable the mode holds at 1, so that OpenSTA passes their clock."
}
if {![dict size $clock_limits]} {
    puts $out "No set_max_transition -clock_path in $sdc, so no limit is checked."
}
close $out

# VERDICT
set total [tcl::mathop::+ {*}[lmap {clock pins} $network {dict size $pins}]]
set faults [expr {$over_limit + $unread + $unclocked + $empty}]
if {$faults} {
    puts "FAIL clock:${mode}_${corner}: $over_limit pins over the limit, $unread without slew, $unclocked sinks without clock arrival, $empty clocks without sinks"
    exit 1
}
if {[dict size $clock_limits]} {
    puts "PASS clock:${mode}_${corner}: $total clock network pins within the clock path limit ($clock_limits ps)"
} else {
    puts "PASS clock:${mode}_${corner}: $total clock network pins read, no set_max_transition -clock_path in $sdc, so no limit is checked"
}
puts "INFO clock:${mode}_${corner}: parasitics from $parasitics, report $report_file"
