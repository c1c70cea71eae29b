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
