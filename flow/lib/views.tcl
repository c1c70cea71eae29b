source flow/lib/open.tcl
set corner $::env(FLOW_CORNER)
set mode $::env(VIEW_MODE)
set out $::env(OUT_DIR)
set design $::env(DESIGN)
read_db $::env(IN_ODB)
read_spef $::env(SPEF)

# CONSTRAINTS
# The mode is read as sign-off reads it, after the extraction and with the test pins held by its case
# analysis.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1

# write_timing_model counts a port's driving cell into every arc, the clock ports' too, and the chip
# counts its own drivers again. The drivers are kept aside for the model and put back for the SDC.
set drivers {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    lappend ::drivers $args
}
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# The SDC's output loads come after the extraction, and a load set after a SPEF is timed wrongly until
# the SPEF is read again.
read_spef $::env(SPEF)

# SCAN ENABLE
# The kit's ICG carries its rising GCLK arc only in a timing group without a condition, and OpenSTA
# drops that group once SE held at 1 makes a conditional one true. No register behind a clock gate is
# then timed in shift. For the model and the port report the scan enable is held at the scan flops
# instead of at the port, as in the placed design check. The SDC gets the port's case analysis back.
if {$mode eq "shift"} {
    source $::env(BLOCK_DIR)/scan.tcl
    set scan_enable [get_ports $scan_enable_port]
    set scan_enable_value [sta::pin_sim_logic_value [sta::get_port_pin $scan_enable]]
    set scan_flops [get_cells -filter "ref_name =~ SDFH*"]
    if {[llength $scan_flops] == 0} {
        error "views: no scan flops (SDFH*) to hold the scan enable at"
    }
    set scan_enables [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
    unset_case_analysis $scan_enable
    set_case_analysis $scan_enable_value $scan_enables
}

# TIMING MODEL
write_timing_model -library_name ${design}_${mode}_$corner $out/${design}_${mode}_$corner.lib

# PORT SLACK
# The block's own timing of each data port against the mode's budgets, beside the model's arcs. The
# last column says whether any path of the port starts or ends at a macro, whose typical-only view
# makes its figures estimates, or that the port has no path, being held by case analysis or
# unconnected. The slack property of a port without a path is no figure.
set macros {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [[$inst getMaster] getName] 1 }
}
set report [open $::env(PORT_REPORT) w]
puts $report [format "%-16s %-6s %10s %10s %s" port dir setup_ps hold_ps paths]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat -only_cells]
    } else {
        set ends [get_fanin -to $port -startpoints_only -flat -only_cells]
    }
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
        set paths held
    } elseif {![llength $ends]} {
        set paths none
    } else {
        set paths cells
        foreach cell $ends {
            if {[dict exists $macros [get_property $cell ref_name]]} { set paths macro }
        }
    }
    set slacks {- -}
    if {$paths in {cells macro}} {
        set slacks {}
        foreach side {max min} {
            set slack [get_property $port slack_$side]
            lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.1f $slack] : "-"}]
        }
    }
    puts $report [format "%-16s %-6s %10s %10s %s" [get_full_name $port] $direction {*}$slacks $paths]
}
close $report

# SDC
# Written as the timer holds the mode after the tree, with the budgets on their reference registers and
# the drivers put back.
if {$corner eq "ss"} {
    if {$mode eq "shift"} {
        unset_case_analysis $scan_enables
        set_case_analysis $scan_enable_value $scan_enable
    }
    foreach driver $drivers {
        sdc_set_driving_cell {*}$driver
    }
    write_sdc -no_timestamp $out/${design}_$mode.sdc
}

# ABSTRACT
# write_abstract_lef covers the whole outline on every layer that the block uses. Below the supply
# layers the cover is cut back around the keep-out and the core margin south and east of it, where
# the chip places the DAC PLL and routes to it on M1 to M7. The supply straps on M8 and M9 pass over
# it and stay covered.
if {$corner eq "ss" && $mode eq "func"} {
    set die [[block] getDieArea]
    set core [[block] getCoreArea]
    set keepout {}
    foreach obstruction [[block] getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMax] == [$core xMax] && [$box yMin] == [$core yMin]} {
            set keepout [list [$box xMin] [$box yMax]]
        }
    }
    if {![llength $keepout]} {
        error "views: no routing obstruction in the core's south-east corner"
    }
    lassign $keepout open_x0 open_y1
    set width [um [$die xMax]]
    set height [um [$die yMax]]
    set cover [list [list 0 0 [um $open_x0] $height] [list [um $open_x0] [um $open_y1] $width $height]]

    set lef $out/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef.full
    set input [open $lef.full]
    set output [open $lef w]
    set in_obs 0
    set layer {}
    set cut 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
        if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            puts $output $line
            continue
        }
        if {$in_obs && $layer ni $supply_layers && [regexp {^(\s*)RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1]} {
            if {abs($x1 - $width) > 1e-3 || abs($y1 - $height) > 1e-3} {
                error "views: $layer cover $x1 x $y1 is not the outline $width x $height"
            }
            foreach rect $cover {
                puts $output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$rect]
            }
            incr cut
            continue
        }
        if {[regexp {^\s*END\s*$} $line]} { set in_obs 0 }
        puts $output $line
    }
    close $input
    close $output
    file delete $lef.full
    if {!$cut} {
        error "views: no obstruction of the abstract was cut back around the keep-out"
    }
}
