# Worst setup path ending in each top-level unit, so each unit's owner sees its own long paths. A flop
# named after a top-level net has no unit prefix, so those paths are listed under top with their start.
proc report_unit_paths {file units} {
    set out [open $file w]
    puts $out [format "%-16s %10s  %-64s %s" unit slack_ps endpoint startpoint]
    set endpoints [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"]
    foreach unit [concat $units top] {
        if {$unit eq "top"} {
            set pins {}
            foreach pin $endpoints {
                set name [get_full_name $pin]
                set prefixed 0
                foreach other $units {
                    if {[string match $other.* $name]} { set prefixed 1 }
                }
                if {!$prefixed} { lappend pins $pin }
            }
        } else {
            set pins [get_pins -quiet -of_objects [get_cells -quiet $unit.*] -filter "direction == input"]
        }
        if {![llength $pins]} continue
        set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
        if {![llength $paths]} continue
        set path [lindex $paths 0]
        foreach candidate $paths {
            if {[get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
        }
        puts $out [format "%-16s %10.1f  %-64s %s" $unit [get_property $path slack] \
            [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
    close $out
}

proc report_stage {name units} {
    set dir $::env(OUT_DIR)
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $dir/${name}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $dir/${name}_hold.rpt
    report_unit_paths $dir/${name}_units.rpt $units
    set summary [open $dir/${name}_summary.rpt w]
    puts $summary "wns_ps [format %.1f [sta::worst_slack -max]]"
    puts $summary "tns_ps [format %.1f [sta::total_negative_slack -max]]"
    puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
    puts $summary "instances [llength [[block] getInsts]]"
    close $summary
}

# Hold buffers in front of macro inputs, counted per macro group (the unit that owns the macro and
# the macro's master). A chain of hold buffers is walked back from each input pin, and a buffer that
# serves several pins counts once.
proc report_macro_hold_buffers {file} {
    set buffers [dict create]
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set group [list [lindex [split [$inst getName] .] 0] [$master getName]]
        dict lappend buffers $group
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            while {$net ne "NULL"} {
                set driver NULL
                foreach candidate [$net getITerms] {
                    if {[$candidate isOutputSignal]} { set driver $candidate }
                }
                if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} break
                dict lappend buffers $group [[$driver getInst] getName]
                set net NULL
                foreach input [[$driver getInst] getITerms] {
                    if {[$input isInputSignal]} { set net [$input getNet] }
                }
            }
        }
    }
    set out [open $file w]
    puts $out [format "%-16s %-20s %s" unit macro hold_buffers]
    set all {}
    foreach group [lsort [dict keys $buffers]] {
        set names [lsort -unique [dict get $buffers $group]]
        puts $out [format "%-16s %-20s %d" {*}$group [llength $names]]
        lappend all {*}$names
    }
    puts $out [format "%-16s %-20s %d" total {} [llength [lsort -unique $all]]]
    close $out
}
