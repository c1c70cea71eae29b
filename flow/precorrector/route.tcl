# ROUTING SETTINGS
# The kit's stock reduction of every layer's capacity.
set_global_routing_layer_adjustment [join $::signal_layers -] 0.25

# Slew margin in percent of the limit for the repair after global route. Routed long nets came out
# up to 54% slower than their global-route estimate (494 ps against the 320 ps limit at the slow
# corner, run r15, before the RC fit).
set route_slew_margin 20

# Hold margin in ps after global route.
set route_hold_margin 10
set route_hold_iterations 600
set route_end_iteration 64

# The detailed-route stage's wires serve only the ECO's extraction, since the ECO routes every net
# again, so that stage stops after the router's second pass. On run r30's global routes, two passes
# timed within 5.3 ps of the clean routes at the 95th percentile of the 1,000 worst endpoints and
# saved about 30 minutes (record r31).
set first_route_end_iteration 1
