# ROUTING SETTINGS
# The kit's stock reduction of every layer's capacity.
set_global_routing_layer_adjustment [join $::signal_layers -] 0.25

# Hold margin in ps after global route.
set route_hold_margin 10
set route_hold_iterations 600
set route_end_iteration 64
