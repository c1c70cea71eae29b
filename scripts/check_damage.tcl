read_db $::env(IN_DB)
set block [ord::get_db_block]

switch $::env(DAMAGE) {
    vt {
        # Every second LVT standard cell swapped for its SLVT twin
        set index 0
        set swapped 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {![string match *_ASAP7_75t_L $name] || [[$inst getMaster] getType] ne "CORE"} continue
            if {[incr index] % 2} continue
            set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
            if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
        }
        puts "damage: $swapped cells swapped to SLVT"
    }
    core {
        # The core cut to 70% of its width from the east, so that the same cells fill less area
        set core [$block getCoreArea]
        set width [expr {[$core xMax] - [$core xMin]}]
        $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMin] + int(0.7 * $width)}] [$core yMax]]
        puts "damage: core cut to 70% of its width"
    }
}
write_db $::env(OUT_DB)
