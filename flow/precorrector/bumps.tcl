lassign $argv die_width die_height

# BUMP PADS
# Bumps stand on a 50 um grid per rail, VDD offset by half a pitch from VSS, and each 16 um pad
# feeds the M9 straps under it every 2 um.
set pitch 50.0
set pad 16.0
foreach {net offset strap_offset} {VDD 25.0 0.0 VSS 0.0 5.0} {
    set points {}
    for {set x $offset} {$x <= $die_width - $pad / 2} {set x [expr {$x + $pitch}]} {
        if {$x < $pad / 2} continue
        for {set y $offset} {$y <= $die_height - $pad / 2} {set y [expr {$y + $pitch}]} {
            if {$y < $pad / 2} continue
            for {set strap [expr {ceil(($x - $pad / 2 - $strap_offset) / 10.0) * 10.0 + $strap_offset}]} \
                {$strap <= $x + $pad / 2} {set strap [expr {$strap + 10.0}]} {
                for {set along [expr {$y - $pad / 2}]} {$along <= $y + $pad / 2} {set along [expr {$along + 2.0}]} {
                    lappend points [format {["M9", %.1f, %.1f]} $strap $along]
                }
            }
        }
    }
    puts "sources.$net = \[[join $points {, }]\]"
}
