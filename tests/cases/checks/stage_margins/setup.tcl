# The global route margin is smaller than the slack that the route loses to
# sign-off in the sta.tsv beside it.
set place_setup_margin 0.3
set cts_setup_margin 0.1
set route_setup_margin 0.05
