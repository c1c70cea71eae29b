# STAGE MARGINS
# Setup margins in ps. Each must cover the 95th-percentile loss of setup slack to the next stage over
# the 1,000 worst endpoints, as make check-margins measures it.
set place_setup_margin 140
set cts_setup_margin 70
set groute_setup_margin 55
