set limit 25.0

if {![file exists $::env(CHECK_DB)]} {
    puts "FAIL vt:database: $::env(CHECK_DB) missing"
    exit 1
}
set database [odb::dbDatabase_create]
odb::read_db $database $::env(CHECK_DB)
set block [[$database getChip] getBlock]
set micron [$block getDbUnitsPerMicron]

# CELL COUNT
# Every standard cell instance counts, with taps, fillers and decaps left out.
set cells 0
set slvt 0
set cell_area 0.0
set slvt_area 0.0
set left_out 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        incr left_out
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
        set slvt_area [expr {$slvt_area + $area}]
    }
}

set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
set area_share [expr {$cell_area > 0 ? 100.0 * $slvt_area / $cell_area : 0.0}]
if {$cells > 0 && $share <= $limit} {
    puts [format "PASS vt:slvt_cells: %d of %d cells SLVT, %.2f%% (limit %.0f%%)" $slvt $cells $share $limit]
} else {
    puts [format "FAIL vt:slvt_cells: %d of %d cells SLVT, %.2f%% (limit %.0f%%)" $slvt $cells $share $limit]
}
puts [format "INFO vt:slvt_area: %.1f of %.1f um2, %.2f%% of standard cell area" $slvt_area $cell_area $area_share]
puts "INFO vt:left_out: $left_out taps, fillers and decaps"
exit [expr {$cells > 0 && $share <= $limit ? 0 : 1}]
