source flow/lib/open.tcl
read_db $::env(IN_ODB)

# A macro turned to R180, a register file moved 6 nm off its pins' tracks and a row laid into the
# keep-out.
set history [lindex [find_macros fakeram_256x128] 0]
$history setPlacementStatus PLACED
$history setOrient R180
set register_file [lindex [find_macros fakeregfile_64x64] 0]
lassign [$register_file getLocation] x y
$register_file setPlacementStatus PLACED
$register_file setLocation $x [expr {$y + [dbu 0.006]}]
$register_file setPlacementStatus FIRM
set keepout [[lindex [[block] getBlockages] 0] getBBox]
set row [lindex [[block] getRows] 0]
odb::dbRow_create [block] damage_row [$row getSite] [$keepout xMin] [$keepout yMin] R0 HORIZONTAL 10 [[$row getSite] getWidth]
save_stage place
