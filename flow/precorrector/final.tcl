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

# Hold repair without moving a wire. The leaf buffer of each endpoint that holds by less than 5 ps at
# any corner after the ECO is swapped from LVT to SLVT where the endpoint gains, the worst hold is no
# worse and setup stays above 10 ps, at most three rounds. Endpoints whose leaf is SLVT already then
# take RVT cells on their hold path, also at most three rounds. Run r22's ECO left seven endpoints
# under 5 ps at FF (two SRAM inputs and five scan inputs), where the leaf swaps alone reached +1.9 ps.
# In run r38's first final stage, with one round of path swaps, the RVT launching flop of
# u_accumulator.g_slice[3].u_slice.g_held[0].held[51] would have taken that endpoint from -0.5 to
# +10.7 ps and was undone, since another endpoint was the design's worst (-1.7 ps) and read a hair
# worse; the stage ended at -0.5 ps.
set hold_swap_target 5.0
set hold_swap_setup_floor 10
set hold_swap_rounds 3
set hold_path_flavour R

# Setup repair without moving a wire. The cells of the worst setup path of each endpoint under
# 10 ps of setup slack at any corner after the ECO are swapped from LVT to SLVT, one at a time,
# where the endpoint gains, the worst setup is no worse and the worst hold stays above 0.5 ps or no
# worse than before. Run r34's ECO route took setup from about +50 ps on the first routes to -3.1 ps
# at one endpoint (u_solver.u_cmac.in_b_re[1], behind a BUFx2 driving 31 loads at 150 ps of slew).
set setup_swap_target 10.0
set setup_swap_hold_floor 0.5
