# ROUTING MEND SETTINGS
# Nets that the mend stage routes again in detail, with every other net's wires kept. Sign-off's
# routing check found one M3 corner spacing in run r37's layout, between the ends of _016194_ and
# net10876 at (70.695, 180.153) um on neighbouring tracks, which the patch stage's detailed route had
# not counted (design review CL-17). A name that the database does not hold stops the stage.
set mend_nets {_016194_ net10876}

# Margin in microns around each mended net's wires for the stage's own spacing check after the route.
set mend_check_margin 2
