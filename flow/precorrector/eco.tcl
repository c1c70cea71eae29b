# ECO SETTINGS
# Margins in ps for the repair on the extracted routed database, whose slack equals the sign-off
# command's. They cover the wires that the ECO adds and the small changes of routing the design again
# along nearly the same global routes. Run r17e repaired to +30.1 ps setup and +6.9 ps hold with
# margins of 15 and 8 ps, and read -34.8 and -6.1 ps after routing again: one path moved by 65 ps and
# another by 13 ps. The setup margin now covers most of that. A hold margin of 20 ps (run r18's first
# ECO) put 9,414 endpoints under repair for 45 minutes and still ended at +9.8 ps on scan inputs, so
# the hold margin is 12 ps. Run r30 repaired setup to +41.3 ps with a margin of 40 ps and read +3.0 ps
# after routing again (CL-10), so the margin is 50 ps, aiming at +10 ps after the route.
set eco_setup_margin 50
set eco_hold_margin 12
# Slew margin in percent for the repair of slew, capacitance and fanout on the first routes'
# extraction. In run r30 the ECO's new route made one net 32% slower at its loads than on the first
# routes (273 to 361 ps at SS, 19 loads about 60 um from their buffer; CL-9), where a margin of 10%
# had left it alone. A margin of 25% repairs every net over 240 ps, which covers a 33% change.
set eco_slew_margin 25
set eco_hold_iterations 200
# Scan inputs that hold repair leaves under its margin (CL-11: run r31's ECO stopped at +4.1 ps on one
# for 980 iterations, run r33's first ECO at +0.7 ps on the same one) each get a delay cell of their
# own. HB1xp67 added 12.6 ps of hold at FF at two such pins of run r33's routed database, and cost about
# 20 ps of their setup slack at SS; a pin with less than 150 ps of setup slack is left alone.
set eco_scan_hold_cell HB1xp67_ASAP7_75t_L
set eco_scan_hold_setup_floor 150
set eco_scan_hold_rounds 2
# Registers on port paths must stay within 5% of the period (50 ps) of their clock's mean arrival at
# every corner. The ECO delays each one that is more than 30 ps early with buffers on its clock pin,
# at most three a register; routing again moves the clock wires by a few ps. The test pins reach
# every scan flop but keep one value in each mode, so their fanout does not count.
set port_skew_static {scan_en test_mode}
set port_skew_target 30
set port_skew_cell BUFx2_ASAP7_75t_L
set port_skew_rounds 3
