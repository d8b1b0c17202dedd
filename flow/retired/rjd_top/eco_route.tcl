# Top hook of the ECO's routing: every net is routed again from its guides
# On the bank's final views (third pass) the top's ECO route stopped twice in
# the router's third pass, about 75 minutes in, each time on a pin of an
# untouched net whose wires it had ripped up (DRT-1231, no access point: a
# scan flop's SE on a 37-pin net, then a scan flop's SI on a 3-pin net), while
# its pin access had found access points for every pin. The detailed route
# from the guides has routed this top with no violation on each pass, so the
# ECO takes every wire off and routes the whole top again.
set eco_reroute_all 1
