source flow/lib/open.tcl
read_db $::env(IN_ODB)

# Rectangles for the layout picture, in um
set out [open $::env(OUT_FILE) w]
puts $out "die [lmap value [[[block] getDieArea] ll] {um $value}] [lmap value [[[block] getDieArea] ur] {um $value}]"
foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    puts $out "keepout [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $out "macro [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]"
    } elseif {[$master getType] eq "CORE"} {
        set unit [lindex [split [$inst getName] .] 0]
        puts $out "cell [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}] $unit"
    }
}
foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        puts $out "pin [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
}
close $out
