# Top hook of the ECO's routing: every net is routed again from its guides
# The ECO stage has brought the guides of the nets it changed up to date. An
# incremental detailed route, which keeps the other nets' wires, stopped on
# this top with DRT-1231 (no access point) on pins of nets that the ECO had
# not changed and whose wires were in the database, while pin access had
# found access points for every pin: on the third pass in the router's third
# pass (a scan flop's SE on a 37-pin net, then a scan flop's SI on a 3-pin
# net), and on the tenth pass, on a top placed on the bank's final abstract
# and read from its own database, 20 minutes into the first pass
# (u_rd_return.g_port[2].data[47]_reg/SE). Routing every net again from its
# guides has routed this top with no violation on every pass, so the ECO
# takes every wire off and routes the whole top again.
set eco_reroute_all 1
