# ==============================================================================
# eco_settings.tcl
# cc_top settings of the routed ECO added after run top_route_6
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
# Latest clock arrival past the mean register arrival at SS for a register
# that gets delay buffers for setup (registers on the ports get none). This
# replaces eco_port_skew of settings.tcl, which stays there unread until the
# stages before the ECO are rebuilt.
set eco_late_cap         80

# Cells within this distance in um of a pin that stopped detailed routing on
# DRT-1231 lose their nets' wires before a retry, of which each round runs at most
# eco_retries.
set eco_retry_radius     5.0
set eco_retries          3
