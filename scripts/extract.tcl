source flow/lib/open.tcl
read_db $::env(IN_ODB)
set out $::env(OUT_DIR)

proc net_capacitance {} {
    set total 0.0
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set total [expr {$total + [$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
    }
    return $total
}

# EXTRACTION
# The kit's rules hold a single process corner, so both corners get the same wiring RC and differ in
# their cell libraries only.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::rcx_rules
write_spef $out/$::env(DESIGN)_ss.spef
file copy -force $out/$::env(DESIGN)_ss.spef $out/$::env(DESIGN)_ff.spef
set spef_total [net_capacitance]

# WIRING BY LAYER
# Extracted once more without merging, so that each RC segment is exactly one wire or via shape and its
# capacitance, coupling included, is charged to that shape's layer.
extract_parasitics -ext_model_file $::rcx_rules -max_res 0 -no_merge_via_res
set dbu [[block] getDbUnitsPerMicron]
set table [dict create]
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set class [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    foreach segment [$net getRSegs] {
        set shape [$wire getShape [$segment getShapeId]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer V[string range [[$via getBottomLayer] getName] 1 end]
            set length 0.0
        } else {
            set layer [[$shape getTechLayer] getName]
            set length [expr {double([$shape getLength]) / $dbu}]
        }
        set key [list $class $layer]
        if {![dict exists $table $key]} { dict set table $key {0 0.0 0.0 0.0} }
        lassign [dict get $table $key] count microns femtofarads ohms
        dict set table $key [list [incr count] [expr {$microns + $length}] \
            [expr {$femtofarads + [$segment getCapacitance 0 1.0]}] [expr {$ohms + [$segment getResistance 0]}]]
    }
}

set file [open $out/rc_layers.txt w]
puts $file [format "%-7s %-5s %9s %12s %12s %14s" class layer shapes length_um cap_ff res_ohm]
set layer_total 0.0
foreach key [lsort -dictionary [dict keys $table]] {
    lassign [dict get $table $key] count microns femtofarads ohms
    puts $file [format "%-7s %-5s %9d %12.1f %12.2f %14.1f" {*}$key $count $microns $femtofarads $ohms]
    set layer_total [expr {$layer_total + $femtofarads}]
}
close $file

# The layer split must add up to the merged extraction written above.
puts [format "extract: %.1f fF in the SPEF, %.1f fF split by layer" $spef_total $layer_total]
if {abs($layer_total - $spef_total) > 0.002 * $spef_total} {
    error "the capacitance split by layer differs from the SPEF"
}
