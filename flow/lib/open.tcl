source $::env(TECH_TCL)
set_thread_count $::env(THREADS)

# LIBRARIES
# The kit's Liberty has timing groups on output pins, and the macros' one view serves both corners.
suppress_message STA 1212
suppress_message STA 1140
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
# A view is written with one corner loaded, since a second one leaks its delays into the first.
set flow_corners {ss ff}
if {[info exists ::env(FLOW_CORNER)]} {
    set flow_corners $::env(FLOW_CORNER)
}
define_corners {*}$flow_corners
foreach corner $flow_corners {
    foreach lib [concat [set libs_$corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}

proc block {} {
    return [ord::get_db_block]
}

proc um {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
    return [expr {round(floor($value / $grid + 1e-6)) * $grid}]
}

proc snap_up {value grid} {
    return [expr {round(ceil($value / $grid - 1e-6)) * $grid}]
}

proc read_constraints {} {
    set ::env(FLOW_SCAN_FREE) 1
    foreach sdc $::env(SDC_FILES) {
        read_sdc $sdc
    }
    # The flow's own fanout limit, which the sign-off constraints do not carry: repair then splits
    # nets that it would otherwise keep whole under one large buffer.
    if {[info exists ::env(MAX_FANOUT)] && $::env(MAX_FANOUT) ne ""} {
        set_max_fanout $::env(MAX_FANOUT) [current_design]
    }
}

proc set_parasitics {} {
    source $::rc_tcl
    # The block's own fit to its last extraction replaces the kit's figures where it has them.
    set fit $::env(BLOCK_DIR)/rc_fit.tcl
    if {[file exists $fit]} {
        source $fit
    }
    # The kit gives M8 and M9 no resistance, which stops the grid analysis.
    set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
    set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

proc set_repair_cells {} {
    set barred {}
    foreach name $::all_cells {
        if {$name ni $::repair_cells} { lappend barred */$name }
    }
    set_dont_use $barred
}

# Reads the stage's starting database and the flow's constraints.
proc load_stage {odb} {
    read_db $odb
    read_constraints
    set_parasitics
    set_repair_cells
}

proc save_stage {name} {
    write_db $::env(OUT_DIR)/$name.odb
}

# Macros of one master whose names match a pattern, in natural order of their names.
proc find_macros {master {pattern *}} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc macro_width {inst} {
    return [um [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
    return [um [[$inst getMaster] getHeight]]
}

# A pin's layer direction (1 for horizontal) and the distance in DBU from its centre down or left to
# the nearest track of its layer, or nothing for a pin without a shape.
proc pin_track_offset {iterm} {
    set layer {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] { set layer [$shape getTechLayer] }
    }
    if {$layer eq {} || $layer eq "NULL"} { return {} }
    set box [$iterm getBBox]
    set grid [[block] findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {$horizontal} {
        set tracks [$grid getGridY]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        set tracks [$grid getGridX]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    return [list $horizontal [expr {($centre - [lindex $tracks 0]) % $step}]]
}

# Places a macro by the lower-left corner of its outline, then moves it down and left by less than a
# track pitch so that its signal pins stand on their layers' tracks. A macro whose pins lie between
# tracks leaves the detailed router no way out of them (DRT-0418, then DRT-0255). Moving down and left
# keeps a macro that is flush with the core's north or east edge inside the core.
proc place_macro_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    set shift_x 0
    set shift_y 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set offset [pin_track_offset $iterm]
        if {![llength $offset]} continue
        lassign $offset horizontal shift
        if {$horizontal} { set shift_y $shift } else { set shift_x $shift }
        break
    }
    $inst setLocation [expr {[dbu $x] - $shift_x}] [expr {[dbu $y] - $shift_y}]
    $inst setPlacementStatus FIRM
}
