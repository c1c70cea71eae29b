source $::env(TECH_TCL)

set failures 0
proc verdict {item ok detail} {
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

proc open_block {stage path} {
    if {![file exists $path]} {
        verdict $stage:database 0 "$path missing"
        return ""
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    return [[$database getChip] getBlock]
}

proc area_um2 {block master} {
    set micron [$block getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# Cell, macro, tap and filler areas. Scan flops count at the area of the plain flop they
# replaced when plain is set, as the outline was sized from the synthesized netlist.
proc tally {block {plain 0}} {
    set twin {}
    foreach {flop scan_flop} $::scan_map {
        foreach lib [[$block getDataBase] getLibs] {
            set master [$lib findMaster $flop]
            if {$master ne "NULL"} { dict set twin $scan_flop [area_um2 $block $master] }
        }
    }
    set sums [dict create cells 0.0 macros 0.0 taps 0.0 fillers 0.0]
    set counts [dict create cells 0 macros 0 taps 0 fillers 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [area_um2 $block $master]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* $name]} {
            set kind taps
        } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
            set kind fillers
        } else {
            set kind cells
            if {$plain && [dict exists $twin $name]} { set area [dict get $twin $name] }
        }
        dict set sums $kind [expr {[dict get $sums $kind] + $area}]
        dict incr counts $kind
    }
    return [list $sums $counts]
}

# Core less the keep-out, which takes the KEEPOUT_WIDTH and KEEPOUT_HEIGHT shares of the core.
proc usable_um2 {block} {
    set micron [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set width [expr {double([$core dx]) / $micron}]
    set height [expr {double([$core dy]) / $micron}]
    return [expr {$width * $height * (1.0 - $::env(KEEPOUT_WIDTH) * $::env(KEEPOUT_HEIGHT))}]
}

proc row_um2 {block} {
    set micron [$block getDbUnitsPerMicron]
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set area [expr {$area + double([$box dx]) * [$box dy] / $micron / $micron}]
    }
    return $area
}

proc percent {part whole} {
    return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

# STARTING UTILIZATION
set target 52.0
set block [open_block start $::env(FLOORPLAN_DB)]
if {$block ne ""} {
    set usable [usable_um2 $block]
    lassign [tally $block 1] sums counts
    set start [percent [expr {[dict get $sums cells] + [dict get $sums macros]}] $usable]
    verdict start:utilization [expr {[dict get $counts cells] > 0 && abs($start - $target) <= $::env(UTILIZATION_SPAN)}] \
        [format "%.2f%% (target %.0f +- %s), %d cells %.0f um2 and %d macros %.0f um2 over %.0f um2, scan flops at plain flop area, %d taps out" \
        $start $target $::env(UTILIZATION_SPAN) [dict get $counts cells] [dict get $sums cells] \
        [dict get $counts macros] [dict get $sums macros] $usable [dict get $counts taps]]
    lassign [tally $block] sums counts
    puts [format "INFO start:with_scan_flops: %.2f%%" \
        [percent [expr {[dict get $sums cells] + [dict get $sums macros]}] $usable]]
}

# FINAL UTILIZATION
# Cells include the clock tree, repair buffers and tie cells. Taps and fillers are left out and
# reported beside, as is the share of the rows that the standard cells fill.
set limit $::env(FINAL_UTILIZATION_LIMIT)
set block [open_block final $::env(CHECK_DB)]
if {$block ne ""} {
    set usable [usable_um2 $block]
    lassign [tally $block] sums counts
    set final [percent [expr {[dict get $sums cells] + [dict get $sums macros]}] $usable]
    verdict final:utilization [expr {[dict get $counts cells] > 0 && $final <= $limit}] \
        [format "%.2f%% (limit %s), %d cells %.0f um2 and %d macros %.0f um2 over %.0f um2" \
        $final $limit [dict get $counts cells] [dict get $sums cells] [dict get $counts macros] \
        [dict get $sums macros] $usable]
    set rows [row_um2 $block]
    puts [format "INFO final:rows: standard cells fill %.2f%% of %.0f um2 of rows, taps out" \
        [percent [dict get $sums cells] $rows] $rows]
    puts [format "INFO final:taps: %d cells, %.0f um2, %.2f%% of the usable core, not counted" \
        [dict get $counts taps] [dict get $sums taps] [percent [dict get $sums taps] $usable]]
    puts [format "INFO final:fillers: %d fillers and decaps, %.0f um2, %.2f%% of the usable core, not counted" \
        [dict get $counts fillers] [dict get $sums fillers] [percent [dict get $sums fillers] $usable]]
}

puts "check_utilization: $failures failed"
exit [expr {$failures ? 1 : 0}]
