source flow/lib/open.tcl
set corner $::env(FLOW_CORNER)
set out $::env(OUT_DIR)
read_db $::env(IN_ODB)
set_parasitics

# CONSTRAINTS
# The views carry the functional mode as sign-off reads it, with the test pins held.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The input drivers are left out of the timing model, so the integrator's own drivers are not
# counted twice in every arc.
set_drive 0 [all_inputs]

# VIEWS
write_timing_model $out/$::env(DESIGN)_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN).lef
    write_sdc -no_timestamp $out/$::env(DESIGN).sdc
}
