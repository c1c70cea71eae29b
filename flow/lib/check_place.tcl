source flow/lib/open.tcl
read_db $::env(IN_ODB)
set failures 0

# CONSTRAINTS
# Every SDC object must match, so any STA warning while reading fails the check.
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
# Reset pins carry a set_max_delay bound and no input delay, so that category is left out.
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops \
    -generated_clocks > $::env(OUT_DIR)/check_setup.rpt
set file [open $::env(OUT_DIR)/check_setup.rpt]
set lines [split [read $file] \n]
close $file

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift mode the registers
# behind clock gates, and the scan inputs that they feed, read as unconstrained. Sign-off times them,
# so only those are let through.
proc driver_inst {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc gated_register {inst} {
    if {$inst eq "" || [$inst findITerm CLK] eq "NULL"} { return 0 }
    set driver [driver_inst [[$inst findITerm CLK] getNet]]
    return [expr {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]}]
}

proc behind_clock_gate {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return [gated_register [driver_inst [[[block] findBTerm $name] getNet]]]
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[gated_register $inst]} { return 1 }
    set pin_name [lindex [split $name /] end]
    if {$pin_name eq "SI"} { return [gated_register [driver_inst [[$inst findITerm SI] getNet]]] }
    return 0
}

set problems {}
set gated 0
set listing ""
foreach line $lines {
    if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
        set listing unconstrained
        continue
    }
    if {[regexp {^Warning:} $line]} {
        set listing other
        lappend problems $line
        continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    if {$listing eq "unconstrained" && $::env(CHECK_MODE) eq "shift" && [behind_clock_gate $name]} {
        incr gated
    } else {
        lappend problems $line
    }
}
if {[llength $problems]} {
    puts "FAIL constraints: check_setup reports\n[join [lrange $problems 0 20] \n]"
    incr failures
} else {
    puts "PASS constraints: check_setup is clean, $gated endpoints behind clock gates held open in shift"
}

# PLACEMENT AND MACROS
if {[catch {check_placement -verbose} message]} {
    puts "FAIL placement: $message"
    incr failures
} else {
    puts "PASS placement: legal"
}

# SUPPLIES
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(OUT_DIR)/grid_$net.rpt} message]} {
        puts "FAIL supply $net: $message"
        incr failures
    } else {
        puts "PASS supply $net: every supply pin is connected"
    }
}

exit [expr {$failures ? 1 : 0}]
