source flow/lib/open.tcl
source flow/lib/report.tcl
set block_dir $::env(BLOCK_DIR)
load_stage $::env(IN_ODB)
source $block_dir/clock.tcl
source $block_dir/margins.tcl

# The clock pin of the register that drives an input pin, through up to four cells of one input each,
# or NULL.
proc launching_register {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 5 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} { return $clock }
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend inputs $input }
        }
        if {[llength $inputs] != 1} { return NULL }
        set net [[lindex $inputs 0] getNet]
    }
    return NULL
}

# SRAM CLOCK PINS
# Each macro clock pin leaves its net while the tree is built, so that the tree builder makes no macro
# branch for it, and joins the leaf net of a register that launches into the macro afterwards.
set macro_clocks {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach {clock_pin enable_pin} $macro_clock_enables {
        set clock [$inst findITerm $clock_pin]
        if {$clock eq "NULL"} continue
        set register [launching_register [$inst findITerm $enable_pin]]
        foreach input [$inst getITerms] {
            if {$register ne "NULL"} break
            if {[$input isInputSignal] && $input ne $clock} { set register [launching_register $input] }
        }
        lappend macro_clocks [list $clock $register [[$clock getNet] getName]]
        $clock disconnect
    }
}

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_tree_buffers -root_buf $clock_root_buffer -sink_clustering_enable {*}$clock_tree_flags
set out [open $::env(OUT_DIR)/cts_macro_clocks.rpt w]
puts $out [format "%-40s %-6s %s" macro pin clock_net]
foreach row $macro_clocks {
    lassign $row clock register original
    set net [expr {$register eq "NULL" ? [[block] findNet $original] : [$register getNet]}]
    $clock connect $net
    puts $out [format "%-40s %-6s %s" [[$clock getInst] getName] [[$clock getMTerm] getName] [$net getName]]
}
close $out
puts "cts: [llength $macro_clocks] macro clock pins joined to register leaf nets,\
    [llength [lsearch -all -index 1 $macro_clocks NULL]] of them without a register, on their own net"
detailed_placement -max_displacement {2000 400}

# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -verbose
# The kit's delay cells serve hold repair only.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 10 -verbose
set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

report_stage cts $::env(UNITS)
report_macro_hold_buffers $::env(OUT_DIR)/cts_macro_hold.rpt
report_clock_skew > $::env(OUT_DIR)/cts_skew.rpt
save_stage cts
