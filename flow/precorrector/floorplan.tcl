# OUTLINE
# Utilization counts cells and macros over the core less the keep-out, so the keep-out is added on top.
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set row_site $found }
}
set site_width [um [$row_site getWidth]]
set row_height [um [$row_site getHeight]]
set keepout_share [expr {$::env(KEEPOUT_WIDTH) * $::env(KEEPOUT_HEIGHT)}]
set usable_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
    set core_width $::env(CORE_WIDTH)
    set core_height $::env(CORE_HEIGHT)
} else {
    set core_height [expr {sqrt($usable_area / (1.0 - $keepout_share) / $::env(ASPECT_RATIO))}]
    set core_height [snap $core_height $row_height]
    set core_width [snap [expr {$core_height * $::env(ASPECT_RATIO)}] [expr {4 * $site_width}]]
}
set usable_core [expr {$core_width * $core_height * (1.0 - $keepout_share)}]
puts [format "utilization %.2f%% of the core less the keep-out" [expr {100.0 * ($cell_area + $macro_area) / $usable_core}]]
set margin [snap $::env(CORE_MARGIN) $row_height]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tracks_tcl
puts [format "core %.3f x %.3f um" $core_width $core_height]

# KEEP-OUT
# The DAC PLL sits in the south-east corner. Rows are cut back to its west edge, so no rails, taps or
# fill reach it, and M8 and M9 straps may still pass over it.
set keepout_x0 [snap [expr {$core_x1 - $::env(KEEPOUT_WIDTH) * $core_width}] $site_width]
set keepout_y1 [expr {$core_y0 + [snap [expr {$::env(KEEPOUT_HEIGHT) * $core_height}] $row_height]}]
set keepout [list $keepout_x0 $core_y0 $core_x1 $keepout_y1]

foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[um [$box yMin]] >= $keepout_y1 - 1e-6} continue
    set name [$row getName]
    set row_site [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr {([dbu $keepout_x0] - [lindex $origin 0]) / [$row_site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create [block] $name $row_site {*}$origin $orient HORIZONTAL $sites [$row_site getWidth]
}

set pll_blockage [odb::dbBlockage_create [block] {*}[lmap value $keepout {dbu $value}]]

# The routing blockage stops one M2 track short of the keep-out's top edge. Otherwise pdngen cuts the
# ground rail of the first row above it, which lies on that edge, and the cells there lose VSS.
set routing_keepout [lreplace $keepout 3 3 [expr {$keepout_y1 - 0.045}]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer] {*}[lmap value $routing_keepout {dbu $value}]
}
