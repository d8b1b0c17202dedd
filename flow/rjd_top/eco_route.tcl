# Top hook of the ECO's routing: pins whose nets lose their wires too
# At the top's first ECO route (third pass, on the bank's final views) the
# router stopped in its third pass on this pin of an untouched net
# (DRT-1231, no access point).
set eco_reroute_pins {
    g_rd_port\[2\].u_rd_port.issue_tag\[0\]\[41\]_reg/SE
}
