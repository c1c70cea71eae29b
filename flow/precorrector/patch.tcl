# POST-ROUTE PATCH SETTINGS
# Slew margin in percent for the repair on the timing ECO's extraction. Run r35's ECO route left 16
# pins from 336 to 384 ps at SS against the limit of 320 ps, on long nets of one INVx1, one INVx2 and
# one BUFx24 (CL-13). A margin of 10% repairs each net over 288 ps, so the patch's own short routes
# keep a tenth of the limit in hand.
set patch_slew_margin 10
# Liberty's slew limit in ps, and the buffer put at the centre of the loads that the repair leaves
# over the limit less the margin (14 loads of one net over 69 x 18 um in run r35).
set patch_slew_limit 320
set patch_slow_load_cell BUFx6f_ASAP7_75t_L
# Each input port that meets logic directly gets this buffer beside its pin.
set patch_port_buffer_cell BUFx2_ASAP7_75t_L
# Hold margin in ps for paths from input ports. The flow's timer loads both corners and takes, for
# each port budget, the register nearest the clock's mean at both; sign-off loads one corner and
# takes the nearest at that corner. Both choose on the same extracted tree, and the margin covers the
# difference of their choices. Scan inputs have over 500 ps of setup slack, so a delay cell costs
# nothing there; an endpoint with less than 150 ps of setup slack is left alone.
set patch_port_hold_margin 15
set patch_port_hold_setup_floor 150
set patch_port_hold_cell HB1xp67_ASAP7_75t_L
set patch_port_hold_rounds 3
# The patch serves a few dozen changes: past this many touched instances the stage stops and the
# timing ECO's margins want another look.
set patch_max_instances 2000
