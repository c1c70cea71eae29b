# CLOCK TREE SETTINGS
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M7, so we estimate it as
# M5 (19 ohm/um), which keeps the insertion delay near what routing gives.
set_wire_rc -clock -layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_tree_buffers [lsearch -all -inline -not $clock_buffers *f_ASAP7*]
