Third pass: ECO stage on the routed databases, both levels rebuilt
====================================================================

Runs, on a new machine whose build folder started empty, so that every
result below was made again from the committed files:

- ``make LEVEL=rjd_bank gds views`` at 8 threads, from synthesis;
- ``make LEVEL=rjd_bank views-early`` and ``make LEVEL=rjd_top
  bank-views-early`` on the bank's first placement and global route (at 4
  threads, before the bank's thread count was raised), then ``make
  LEVEL=rjd_top route`` at 8 threads on those early views;
- once the bank's final views were written, ``make -o
  build/rjd_top/stamps/bank_views -o build/rjd_top/stamps/cts
  LEVEL=rjd_top gds`` at 8 threads, which runs the top's ECO, post-route,
  finish and stream-out stages on the bank's final views and keeps its
  floorplan, placement, clock tree and routes (``-o`` stops make from
  rebuilding the top from its floorplan for the new views);
- ``signoff run signoff/rjd_bank.toml -j 4 --record`` and ``make
  LEVEL=rjd_bank checks``. The top's ECO was still routing when the
  session ended, so nothing was signed off at the top in this pass.

The top was therefore placed, clocked and routed against the bank's early
views (its abstract from placement, its timing from global route), and
repaired, timed and signed off against its final views. ``make`` on a clean
checkout builds the top on the final views throughout, so its figures will
differ from these.

Why the pass
------------

The second pass left hold at the top (-8.0 ps at FF, 134 endpoints), five
slew pins at the top and one at the bank, and a bank clock residual of up to
-28.9 ps at SS, all read on the extraction after routing, where the flow had
no stage that could add a cell. The new ECO stage (``flow/eco.tcl``) works
on the routed database: it reads the database's own extraction for every
net it leaves alone, estimates the nets it changes from placement, repairs
hold at SS, TT and FF to 5 ps and slew to the limit less 10%, lets the level
make its own changes first (at the top, the bank and axi_clk clock balance on
the extraction), places the new and resized cells with every other cell
locked, takes the wires off the nets on their pins and routes those again.
At the bank the router keeps every other wire. At the top, where the
router stopped twice on the wired nets it ripped up, the ECO routes every
net again from its guides (see the top's ECO below).

Thread count
------------

The bank's flow ran at 4 threads so that it could run beside the top's. On
an empty machine the bank's detailed route came first on the path to the
top's ECO, which reads the bank's final views, so the bank now runs at 8
threads (``BANK_THREADS`` in the Makefile). Its placement and clock tree
gave the same setup and hold figures as at 4 threads, with 1,346 hold
buffers at the tree stage for 1,349.

Memory
------

The two detailed routes ran side by side, the bank's at 8 threads and the
top's at 8. The top's peaked at 28.9 GB and the bank's at 19.0 GB, in its
sixth pass (one tile for the whole partition), against 8.2 GB at 4 threads
on the earlier pass. The machine has 47 GB and no swap of its own; 16 GB of
swap was added by hand while both ran (0.35 GB of it in use at one
reading). Two 8-thread detailed routes do not fit side by side without it.

Bank: placement to detailed route
---------------------------------

::

    place        83 s  setup WNS    76.8 TNS       0.0 ps  hold WNS FF    n/a     cell area  2344.3 um2  utilization 52.8 %
    cts          95 s  setup WNS    10.1 TNS       0.0 ps  hold WNS FF    4.9 ps  cell area  2566.0 um2  utilization 57.8 %  hold buffers 1346
    grt         149 s  setup WNS    12.8 TNS       0.0 ps  hold WNS FF    1.9 ps  cell area  2569.6 um2  utilization 57.9 %  overflow 0  hold buffers 35
    route      8271 s  setup WNS    12.8 TNS       0.0 ps  hold WNS FF    1.6 ps  cell area  2569.6 um2  utilization 57.9 %  DRC violations 0

The detailed route took 2 h 18 min at 8 threads (3 h 32 min at 4 before),
with the top's route beside it. Its passes left 9,666, 2,123, 1,633, 76,
9, 9 and 0 violations (9,497, 2,106, 1,640, 68, 11, 10 and 0 at 4 threads).
Setup and hold at global route and after the route are on the global-route
estimate.

Bank: ECO
---------

The extraction of the routed bank read setup -19.0 ps at SS, hold -1.4 ps
at FF (one endpoint) and 69 pins over the 320 ps slew limit, the worst
``scan_out_buffer_3/A`` at 390.7 ps. The stage's summary lines, with
placement estimates on the nets that the ECO changes:

::

    eco: before  setup SS   -19.0 ps  hold SS    3.0  TT    2.0  FF   -1.4 ps  hold<0 SS 0  hold<0 FF 1  hold<0 TT 0  slew pins 69
    eco: hold    setup SS   -19.0 ps  hold SS   11.9  TT    9.6  FF    5.1 ps  hold<0 SS 0  hold<0 FF 0  hold<0 TT 0  slew pins 69
    eco: slew    setup SS   -19.0 ps  hold SS   11.9  TT    2.0  FF   -0.0 ps  hold<0 SS 0  hold<0 FF 1  hold<0 TT 0  slew pins 26
    eco: 2 nets with a pin over the slew limit, margin 25%
    eco: 1 nets with a pin over the slew limit, margin 40%
    eco: 0 nets with a pin over the slew limit, margin 55%
    eco: nets    setup SS    23.7 ps  hold SS   11.9  TT    2.0  FF   -0.0 ps  hold<0 SS 0  hold<0 FF 1  hold<0 TT 0  slew pins 0
    eco: rehold  setup SS    23.7 ps  hold SS   11.9  TT    9.6  FF    5.1 ps  hold<0 SS 0  hold<0 FF 0  hold<0 TT 0  slew pins 0
    eco: 33 cells changed, 65 nets to route again

The first run of the stage had only the ``slew`` step. repair_design judges
each net on its placement estimate, and it left two nets whose extraction
reads 26 pins at up to 361 ps: the estimate of each stayed under the limit
less its margin. Their slow edges were also the setup miss. That run was
stopped in its router's seventh pass (about 48 minutes of routing, two
violations left), and
the stage now repairs each signal net that still has a pin over the limit on
its own (``rsz::repair_net_cmd``), with a margin that rises from 25% until
its estimate reaches the limit, then repairs hold once more. Run up to the
placement step on the same routed database, that gave the lines above. The
33 cells are 19 hold buffers (BUFx2) and 14 slew buffers (BUFx6f to BUFx24).

The stage took 3,088 s, of which the detailed route took 47 min 43 s at 8
threads (peak 11.0 GB). Its passes left 1,021, 146, 111, 3, 2, 2 and 0
violations: the first three took about 18, 10 and 10 minutes, as the
router still visits every tile of the partition.

Bank: post-route, finish and views
----------------------------------

The extraction of the ECO's database read one setup miss at SS, on the
clock gate of write-queue entry 12 (``u_wq.g_entry[12].u_gate.u_cell/ENA``,
-47.2 ps), behind the 57-load net that the ECO's net step had buffered with
a BUFx24. The post-route stage's setup swaps took it to -5.7 ps on their
first run, and then stopped, because the endpoint's worst path had moved to
cells that were not on the path first read. The stage now reads the paths
again after each round, for up to six rounds, until a round swaps nothing.
Rounds two to four took the endpoint to +6.4 ps:

::

    postroute: round 1, _19477_ to MAJx2_ASAP7_75t_SL for u_wq.g_entry[12].u_gate.u_cell/ENA, setup -7.8 to -5.7 ps
    postroute: round 2, _19489_ to AO21x1_ASAP7_75t_SL for u_wq.g_entry[12].u_gate.u_cell/ENA, setup -5.7 to -3.4 ps
    postroute: round 3, _19476_ to XNOR2x2_ASAP7_75t_SL for u_wq.g_entry[12].u_gate.u_cell/ENA, setup -2.9 to -0.5 ps
    postroute: round 4, _19501_ to AO21x1_ASAP7_75t_SL for u_wq.g_entry[12].u_gate.u_cell/ENA, setup -0.5 to 6.4 ps

    eco        3085 s  setup WNS    23.7 TNS       0.0 ps  hold WNS FF    5.1 ps  cell area  2575.7 um2  utilization 58.0 %  cells changed 33  DRC violations 0
    postroute    83 s  setup WNS     6.4 TNS       0.0 ps  hold WNS FF    5.0 ps  cell area  2575.7 um2  utilization 58.0 %  cells swapped 13
    finish       66 s  setup WNS     6.4 TNS       0.0 ps  hold WNS FF    5.0 ps  cell area  2575.7 um2  utilization 58.0 %  parasitics extracted

The eco line is the ECO's estimate; the post-route and finish lines are on
the extraction. The views were then written again, one corner a session
(``make LEVEL=rjd_bank views``).

Bank: sign-off and own checks
-----------------------------

``signoff run signoff/rjd_bank.toml -j 4 --record`` on these files, after
the two pending rows of the scan_out[3] slew pin were taken out of
``signoff/pending`` (the first run on the bank's first post-route database
failed them as rows under which nothing fails, and failed setup at
-5.7 ps at one endpoint):

::

    PASS  electrical   13 of 13 items passed, 475 s
    PASS  slack        36 of 36 items passed, 476 s
    PASS  ir           2 of 2 items passed, 684 s
    PASS  drc          3 of 3 items passed, 968 s
    figures: synth_cells=17313 die_area_um2=8042.6 core_area_um2=7659.7 cell_area_um2=2575.7 wire_length_um=1.6288e+05 power_mw=11.496 period_ns=0.889 setup_slack_ns=0.006375 hold_slack_ns=0.004473 timed_endpoints=11674 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS rjd_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

IR drop is 0.46% on VDD and 0.24% on VSS, fed at the top's mesh landings,
and power on the workload 11.50 mW (the SRAMs' 6.47 mW an estimate from
their Liberty). The drc check ran on 36 of the die's 90 windows, as its note
says. ``make LEVEL=rjd_bank checks`` on the same netlist and database: scan
shift through the four chains (675 and 676 flops, pattern out after exactly
the chain's length), the four-state reset run (``wr_done`` known from cycle
2), Vt mix 31 SLVT cells of 18,382 (0.2%), utilization 58.0% beside the two
SRAMs, and 1,314 of 1,314 SRAM supply landings on a supply pin of their net.

Top: placement to detailed route, on the bank's early views
-----------------------------------------------------------

::

    place       324 s  setup WNS     0.6 TNS       0.0 ps  hold WNS FF    n/a     cell area  6010.1 um2  utilization 12.7 %
    cts         631 s  setup WNS   -47.7 TNS    -311.0 ps  hold WNS FF    4.7 ps  cell area  6884.0 um2  utilization 14.6 %  hold buffers 7763
    grt        1083 s  setup WNS  -144.2 TNS   -1355.8 ps  hold WNS FF   -0.0 ps  cell area  6934.6 um2  utilization 14.7 %  overflow 0  hold buffers 603
    route      9588 s  setup WNS  -160.7 TNS    -817.8 ps  hold WNS FF   -3.8 ps  cell area  6963.7 um2  utilization 14.7 %  DRC violations 0

The setup figures from the tree on are the scan inputs into the banks
(``scan_in[1]`` into bank 0 at grt, through a 883 ps edge on the estimate),
which the flow times at the core clock and sign-off makes false in the
functional mode, as on the earlier passes. The tree stage balanced the banks
and the axi_clk flops on the early views' clock reports:

::

    cts: bank clock mean residual, 5 delays on register_tree_side, SS -3.3, FF +15.7 ps
    cts: axi_clk mean less clk mean, 19 delays on register_tree_side, SS -1.3, FF +7.9 ps

The route stage's hook repaired 94 hold endpoints (94 buffers) and 519 slew
violations (80 buffers, 123 cells resized) before the detailed route, which
took 2 h 24 min at 8 threads beside the bank's (1 h 44 min alone on the
second pass) and left 16,492, 2,260, 1,692, 66, 6, 6 and 0 violations.

Top: ECO on the bank's final views
----------------------------------

The top's ECO stage started at 16:54 on the bank's final views, as made by
the bank's first post-route run below (the second changed only Vt swaps
inside the bank). Its repair steps, on the extraction of the routed top with
placement estimates on the nets it changes:

::

    eco: before  setup SS   -20.6 ps  hold SS    7.3  TT   -6.7  FF  -15.7 ps  hold<0 SS 0  hold<0 FF 83  hold<0 TT 2  slew pins 13
    eco: banks on bank_clock_west_column_1_1_net gets BUFx12f_ASAP7_75t_SL, SS -9.8, FF +8.7 ps
    eco: banks on bank_clock_west_column_2_1_net gets BUFx12f_ASAP7_75t_SL, SS -3.8, FF +14.3 ps
    eco: banks on bank_clock_east_column_1_1_net unchanged
    eco: banks on bank_clock_east_column_2_1_net gets BUFx12f_ASAP7_75t_SL, SS -6.8, FF +12.6 ps
    eco: axi_clk tree unchanged
    eco: clocks  setup SS   -20.6 ps  hold SS    4.6  TT   -9.9  FF  -18.0 ps  hold<0 SS 0  hold<0 FF 85  hold<0 TT 12  slew pins 13
    eco: hold    setup SS   -20.6 ps  hold SS   13.9  TT    8.8  FF    5.0 ps  hold<0 SS 0  hold<0 FF 0  hold<0 TT 0  slew pins 13
    eco: slew    setup SS   -20.6 ps  hold SS   13.9  TT    8.8  FF    5.0 ps  hold<0 SS 0  hold<0 FF 0  hold<0 TT 0  slew pins 5
    eco: 5 nets with a pin over the slew limit, margin 25%
    eco: 0 nets with a pin over the slew limit, margin 40%
    eco: rehold  setup SS   -20.6 ps  hold SS   13.9  TT    8.8  FF    5.0 ps  hold<0 SS 0  hold<0 FF 0  hold<0 TT 0  slew pins 0
    eco: 453 cells changed, 905 nets to route again

The residuals are the flat figures that the hook predicts (the bank's clock
report plus the offsets measured on the second pass): before the ECO the
banks were early by 18.9 to 25.0 ps at SS, against the 20 ps plan, since the
tree had been balanced on the early views. The east column 1 branch stays,
because its best candidate would take FF to +17.1 ps. The 453 cells are 420
hold buffers (BUFx2) and 33 slew buffers, the clock buffers and resized
cells. The setup figure is the flow's, with the scan inputs into the banks;
its paths were not read in this pass.

The stage's detailed route took about 45 minutes for its first pass, which
left 1,748 violations, and was in its second pass when the session ended.

The next session ran the stage again from the same routed database (the same
repair lines as above). Its detailed route stopped with an error in the
router's third pass, about 1 h 20 min in (1,748 and 443 violations after the first
two passes)::

    [ERROR DRT-1231] Pin g_rd_port\[2\].u_rd_port.issue_tag\[0\]\[41\]_reg/SE does not have access point

None of the 37 cells on that pin's net (a scan-enable branch) was changed by
the ECO; its wires were in the database, and the router's pin access had
reported access points for every pin (``#stdCellPinNoAp = 0``). The pass
that stopped is the first that rips up wired nets around the violations.
The stage was then split in two, so that its routing can run again without
the repairs: ``flow/eco.tcl`` writes ``eco_placed.odb`` and
``flow/eco_route.tcl`` routes it. A second run also took the wires off the
nets of the 344 unchanged cells that abut a changed cell in their row (764
nets more; the router picks a cell's access points together with its row
neighbours'), since one flop on the stopped net abutted a changed cell. It
stopped in the same pass, 1 h 35 min in (3,806 and 548 violations after the
first two passes), on a pin of another untouched net, with wires, whose
three cells neither changed nor abut a changed cell::

    [ERROR DRT-1231] Pin u_wr_alloc.g_bus\[2\].data\[4\]_reg/SI does not have access point

The neighbour step did not prevent the stop, and it was taken out again. At
the top the ECO now takes every wire off and routes the whole top again
from the global-route guides (``eco_reroute_all`` in the top's hook), which
have routed this top with no violation on every pass; the incremental
global route of the repair step has brought the guides of the changed nets
up to date. The bank's ECO keeps its incremental route.

That run (``make -o build/rjd_top/stamps/bank_views -o
build/rjd_top/stamps/cts LEVEL=rjd_top gds``, 8 threads, from the repair
step again with the same lines as above) took 51,016 nets' wires off. The
router's first pass took 42 min 28 s and left 16,734 violations, the second
48 min 53 s and 2,293 (peak 28.5 GB); the next passes left 1,586, 57, 5, 4
and 0, against the route stage's 16,492, 2,260, 1,692, 66, 6, 6 and 0 from
the same guides. The routing stage took 8,383 s and found no antenna
violation::

    eco        8351 s  setup WNS   -20.7 TNS    -123.7 ps  hold WNS FF   -0.0 ps  cell area  6999.7 um2  utilization 14.8 %  cells changed 453  DRC violations 0

Its timing figures read the routed database's old extraction with placement
estimates, which no longer match the new wires; the post-route stage
extracts the result. That stage was started and stopped at once, to end the
session between runs, so the top's post-route, finish, stream-out and
sign-off on the bank's final views are still to run from ``eco.odb``, and
the top's last signed-off figures are still the second pass's, on databases
of the earlier machine.
