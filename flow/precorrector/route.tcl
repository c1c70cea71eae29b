# ROUTING SETTINGS
# The kit's stock reduction of every layer's capacity.
set_global_routing_layer_adjustment [join $::signal_layers -] 0.25

# Setup margin in ps carried through repair after global route, and hold margin in ps.
set route_setup_margin 0
set route_hold_margin 10
set route_hold_iterations 600
set route_end_iteration 64
