# CLOCK TREE SETTINGS
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M7, so we estimate it as
# M5 (19 ohm/um), which keeps the insertion delay near what routing gives.
set_wire_rc -clock -layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_tree_buffers [lsearch -all -inline -not $clock_buffers *f_ASAP7*]
# The tree builder's obstruction handling moved the leaf buffers of registers in the channel east of
# the first accumulator memory to the west edge of the memory bank, up to 100 um from their sinks, and
# those leaves broke the clock slew limit at typical (83 ps, run r15). Without it, each buffer stands
# at its sinks and the legaliser takes it to the nearest row. On run r16's placement the farthest sink
# of those leaves stood up to 104 um from its buffer before and up to 60 um after, most within 15 um.
set clock_tree_flags {-no_obstruction_aware}

# SRAMs on the register tree. Each macro clock pin joins the register leaf of its own clock that
# stands nearest to it. A pin more than 25 um from that leaf's buffer read up to 67 ps of slew at SS
# in a trial, against 60 ps at TT, and gets a buffer of its own.
set macro_clock_pins {clk wclk rclk}
set macro_clock_reach 25
set macro_clock_buffer BUFx8_ASAP7_75t_L
