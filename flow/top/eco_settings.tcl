# ==============================================================================
# eco_settings.tcl
# cc_top settings of the routed ECO added after run top_route_8
# ==============================================================================
# Plain 'set NAME VALUE' lines only. They stand apart from settings.tcl, which
# every stage reads, so that a change here starts the ECO rounds and nothing
# before them.

# Leaf buffers of port registers later than eco_port_late past the mean
# register arrival at SS move to the input net of the nearest leaf within
# eco_port_radius um whose registers arrive within eco_port_window of that
# mean, at most eco_port_moves to one net (sign-off's limit is 53.3 ps).
set eco_port_late        30
set eco_port_window      15
set eco_port_radius      40
set eco_port_moves       2
