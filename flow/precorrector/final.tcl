# FINAL STAGE SETTINGS
# Slew repair by threshold voltage on the routed database (FP-21): the drivers of pins over the
# Liberty limit of 320 ps less a margin of 10 ps at any corner are swapped from LVT to SLVT, at most
# three rounds, unless hold would fall below 0.5 ps. Run r19's ECO left 12 pins over the limit at SS,
# on three nets.
set vt_swap_limit 320
set vt_swap_margin 10
set vt_swap_from L
set vt_swap_to SL
set vt_swap_rounds 3
set vt_swap_hold_floor 0.5

# Hold repair by the capture clock: the leaf buffer of each endpoint that holds by less than 2 ps at
# any corner after the ECO is swapped from LVT to SLVT where the endpoint gains, the worst hold is no
# worse and setup stays above 15 ps, at most three rounds. Run r22's ECO left -1.0 ps at FF at an
# accumulator memory's write data.
set hold_swap_target 2.0
set hold_swap_setup_floor 15
set hold_swap_rounds 3
