Bank partition, detailed route, post-route ECO and full sign-off
================================================================

Runs: ``make LEVEL=rjd_bank route`` (4 threads), then ``make LEVEL=rjd_bank
postroute finish gds views``, then ``signoff run signoff/rjd_bank.toml -j 4
--record``. The figures below are from that last run, whose report is
``build/signoff/rjd_bank/report.json`` and whose figures are in
``runs/signoff.csv``.

Detailed route
--------------

The route took 12,711 s at 4 threads (3 h 32 min) and ended with no
violation. Most of the time went to the first three passes, at 28, 42 and 39
minutes:

=========  ==========
Pass       Violations
=========  ==========
0          9,497
1          2,106
2          1,640
3          68
4          11
5          10
last       0
=========  ==========

The bank routes on M2 to M5 only, with 724 signal pins on its north edge and
the cells at 57.9%, so the router has little room. The first pass leaves most
of its violations near the pin edge and between the SRAMs. We kept the
result. A faster route would need M6 in the bank, which the top uses over
the banks, or a lower utilization, and both change the outline.

Post-route ECO
--------------

The first extraction of the routed bank showed five pins over the 320 ps
slew limit and one hold miss of 0.2 ps at FF:

::

    scan_out_buffer_3/A                   320.00  386.64  -66.64 (VIOLATED)
    _17622_/A2                            320.00  336.55  -16.55 (VIOLATED)
    u_wq.g_entry[8].held[105]_reg/QN      320.00  336.55  -16.55 (VIOLATED)
    u_wq.g_bus[2].u_gate.u_cell/SE        320.00  328.78   -8.78 (VIOLATED)
    u_wq.g_bus[3].u_gate.u_cell/SE        320.00  328.70   -8.70 (VIOLATED)
    u_wq.g_entry[7].held[98]_reg/SI      hold -0.20 ps at FF

We first wrote the ECO as buffers (a buffer halfway along each slow net and
a delay cell at each endpoint within 5 ps of hold), legalized with every
routed cell locked and routed again with an incremental global route. The
detailed router then started over on every net (386,110 violations at 30%
of its first pass), which would have cost another three and a half hours,
so we stopped it.

The ECO stage (``flow/postroute.tcl``) now only swaps cells for their SLVT
twins, which have the same footprint and pins, so no wire changes. The two
slow drivers became SLVT, and the clock leaf of the register that missed
hold became SLVT, which clocks its eleven registers a little sooner. A swap
of a leaf stays only where setup at SS holds and hold at FF improves. The
swaps are decided on the extraction and then applied to the routed database
as it was written, because extraction drops the router's patches. Our first
version wrote the database after extraction, and sign-off then found 11,381
M2 to M4 corner-spacing and minimum-area markers and three wires missing from
the GDS. Applied to the unextracted database, the routing check is clean.

=====================  ===========  ==========
Figure                 Before ECO   After ECO
=====================  ===========  ==========
Setup WNS, SS          +8.4 ps      +8.4 ps
Hold WNS, FF           -0.2 ps      +0.7 ps
Pins over slew limit   5            1
Cells swapped          0            3
=====================  ===========  ==========

The pin left over is ``scan_out_buffer_3/A`` at 346 ps. The last flop of
scan chain 3 drives it across the bank to the pin edge, and only a buffer
would fix it. It is listed in ``signoff/pending``.

Sign-off
--------

::

    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst scan_out_buffer_3/A 0.3463 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst scan_out_buffer_3/A 0.3463 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN rjd_bank (not signed off): 26 passed; open: electrical

=================================  =====================================
Figure                             Value
=================================  =====================================
Setup slack, func, SS              +8.4 ps
Hold slack, func and shift, FF     +0.7 ps
Setup slack, shift, SS             +4,326 ps
Clock latency (mean), skew         220 ps, 37 ps
Port skew                          16 ps
Power on the workload (TT)         11.49 mW, of which the SRAMs 6.47 mW
                                   (estimate, typical-only view)
Static IR drop                     0.43% (3.0 mV), limit 1%
DRC                                0 beyond the stock block's markers
Wire length, vias                  162,962 um, 245,968
=================================  =====================================

The IR figure is with the supplies fed only where the top's M8 mesh lands on
the bank's M5 straps, 128 VDD and 144 VSS points taken from the top's grid
by ``scripts/bank_landings.py`` (R20). Fed along the whole straps, the first
run read 0.36% (2.5 mV), so the drop along a strap between landings is about
0.5 mV, not the 8 mV that the review estimated. The SRAMs' power rests on
their Liberty and is an estimate (R10).

Not done
--------

The clock-tree and global-route stages still save their databases without
``global_connect`` (found by sign-off on the global-route database). The
routed database is complete, since the route stage connects every cell, so
the fix waits for the next change to those stages, which would also route
the bank again.
