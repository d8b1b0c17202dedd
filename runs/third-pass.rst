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

Top post-route, finish and sign-off on the bank's final views
-------------------------------------------------------------

The next session found the machine and ``build/`` as they were, with
``eco.odb`` saved, and ran ``make -o build/rjd_top/stamps/bank_views -o
build/rjd_top/stamps/cts LEVEL=rjd_top THREADS=8 gds``, which started at
the post-route stage. On the extraction of the rerouted top, the post-route
stage found no hold miss at FF, three slew pins up to 326.0 ps (limit 320),
whose drivers became SLVT, and setup misses up to -18.8 ps at SS on the
read ports' request registers and the read allocator, met by 28 SLVT swaps
in two rounds. The finish stage's own figures::

    postroute   132 s  setup WNS     0.6 TNS       0.0 ps  hold WNS FF    1.7 ps  cell area  6999.7 um2  utilization 14.8 %  cells swapped 31
    finish      125 s  setup WNS     0.6 TNS       0.0 ps  hold WNS FF    1.7 ps  cell area  6999.7 um2  utilization 14.8 %  parasitics extracted

Three runs beside each other then read the result: ``signoff run
signoff/rjd_top.toml -j 6 --only timing --out build/signoff-try``, ``make
flat-timing FLAT_CORNERS="SS FF"`` and ``make LEVEL=rjd_top THREADS=4
checks``. Sign-off's slack and electrical checks passed at every corner and
in both modes, so the eight hold and slew rows of ``signoff/pending`` failed
as rows under which nothing fails, and were removed. Two misses were new::

    FAIL  clocks       15 of 16 items passed, 1347 s
            fail port_skew/func/SS/clk: 0.047971 ns (at most 0.04445), u_wr_alloc.wr_valid[14]_reg/CLK at 0.4912, mean 0.4432; 5 of 2549 port registers over

    FAIL SS_func residual       largest -20.5 ps (g_bank[6].u_bank clk), limit 20.0 ps

Five registers on port paths hang under one branch of the register tree
whose net carries 49.6 fF (``clkbuf_3_6_0_clk_regs``, five loads), 48 ps
after the mean. Banks 2 and 6 share the east column 1 branch, whose driver
is a low-Vt BUFx12f with no slower twin in the flow's libraries. Both are
mended by a post-route hook of the top (``flow/rjd_top/postroute.tcl``),
which changes only clock buffers' Vt, so no wire changes:

- port skew: the clock path of the port register furthest from the mean,
  from its leaf up; a swap stays where it brings the worst distance down by
  0.5 ps or more with neither worst slack made worse below zero. On the
  extraction the worst went from +49.0 ps (sign-off read 48.0) to -36.9 ps
  with three swaps (the leaf, ``clkbuf_5_25__f_clk_regs`` and
  ``clkbuf_4_12_0_clk_regs`` to SLVT);
- bank residual: each branch's driver, and the buffers that clock only the
  top's registers, from the clock port down; two BUFx2 of the delay chain
  ahead of the register tree became SLVT, which clocks every top register a
  little sooner: the worst residual went from SS -18.9, FF +12.1 ps to SS
  -14.9, FF +13.3 ps on the stage's measure.

The first run with the hook ended its own setup rounds at +0.3 ps, but the
finish stage read -7.4 ps on input paths (``dmr3_req_valid`` to
``u_rd_alloc.last_winner[0]_reg``). The port budgets count from the register
nearest the mean clock arrival, which the SDC finds when it is read; the
post-route stage had read it before the swaps. The hook now reads the SDC
again, and the parasitics after it, before the setup rounds, and the second
run agreed with the finish stage::

    postroute   244 s  setup WNS     0.3 TNS       0.0 ps  hold WNS FF    1.8 ps  cell area  6999.7 um2  utilization 14.8 %  cells swapped 38
    finish      172 s  setup WNS     0.3 TNS       0.0 ps  hold WNS FF    1.8 ps  cell area  6999.7 um2  utilization 14.8 %  parasitics extracted

Flat timing on that database (``make flat-timing FLAT_CORNERS="SS FF"``,
``build/flat/summary.txt``)::

    corner mode   setup WNS   setup TNS  hold WNS    hold TNS bnd setup  bnd hold   bank0   bank1   bank2   bank3   bank4   bank5   bank6   bank7 axi_clk
    SS     func         7.1         0.0       9.2         0.0      82.0      39.2   -12.1    -2.1   -16.0    -8.7   -12.3    -3.2   -16.3    -9.0     4.6
    SS     shift     4354.4         0.0      16.5         0.0    8912.1      39.2   -27.8   -17.7   -31.4   -24.2   -28.0   -18.8   -31.7   -24.6     4.0
    FF     func       166.0         0.0       1.8         0.0     368.3      31.9     4.6    13.1     4.6     8.8     4.4    12.2     4.3     8.5    11.0
    FF     shift     4625.2         0.0       4.6         0.0    9386.3      31.9    -3.0     5.7    -3.0     1.3    -3.2     4.7    -3.2     0.9     8.2
    31 passed, 1 failed

Setup and hold are met flat at both corners and in both modes, and the
functional bank residual is within 20 ps at SS (-16.3 ps) and FF (+13.1 ps).
The one miss is the shift-mode residual at SS (-31.7 ps), which is measured
over the ungated flops alone (see the second pass). The worst functional
paths: setup at SS on the reset inputs' bound, then
``u_axil_regs.read_counter[20]_reg`` to ``s_axi_rdata[20]`` at FF hold
(4.6 ps); the flat hold minimum (1.8 ps at FF) is the write port's spare
register path that sign-off reports too.

``make LEVEL=rjd_top THREADS=4 checks`` on the same database: the five
chains shift a pattern out after exactly 7,542, 7,550, 7,542, 7,551 and 50
cycles (chain 3 inverting); every control output is known from cycle 1 or 2
of the four-state reset run; SLVT 201 of 49,807 cells (0.4%); four plain
channels of 9.936 um; every pin on its edge; die 479.52 x 239.76 um (2.00:1).

Full sign-off of that database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rjd_top.toml -j 10 --record`` (about 67 minutes, the
DRC deck 38 of them)::

    SIGNOFF FAIL rjd_top (not signed off): 24 passed; failed: rtl, crossings, macros, lvs; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  slack        33 of 33 items passed
            setup/func/SS +0.356 ps, dmr3_req_valid to u_rd_alloc.last_winner[4]_reg/D
            hold/func/FF +1.449 ps, eqw0_data[53] to g_wr_port[0].u_wr_port.spare[53]_reg/D
    PASS  electrical   13 of 13 items passed (worst slew 318.1 ps at SS, limit 320)
    PASS  clocks       16 of 16 items passed (port skew 31.8 ps at SS, limit 44.45)
    PASS  ir           drop/VDD 1.5104 %, drop/VSS 1.497 % (at most 2)
    PASS  power        131.1 mW on the run test=workload, mode func, corner TT
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    FAIL  macros       fail lef/rjd_bank: 9 differences from the LEF that the layout was made with: the obstructions on LVTN, LVTP, M1, M2, M3 and 4 more
    FAIL  lvs          fail shorts: 3 shorts: net16209 to net16356 to the inside of g_bank[0].u_bank, net16373 to net16839 to net19001 to net19039, net16421 to net16502 to net16538 to the inside of g_bank[2].u_bank
    FAIL  crossings    fail other/rst_n: rst_n, axi_rst_n: matches no crossing that an earlier entry has not taken
            note: mode shift only shifts scan chains, and was not searched
    FAIL  rtl          fail outputs: 1 of 921 outputs differ from the RTL: job_desc[8]
                       fail registers: 1373 of 8398 registers' next states differ from the RTL
    OPEN  drc          fail rule/M4.W.3: 1138 (pending, tool:)

The top's timing, clocks, electrical rules, IR drop, power and gate-level
runs pass on the bank's final views. Each failure has its own cause:

- ``macros`` and ``lvs``. The top was placed and routed on the bank's early
  abstract, written from the bank's global-routed database, and a database
  keeps the abstract it was made with. Its obstructions on M1 to M5 end at
  x = 87.048 um and y = 1.063 um in the bank; the final abstract's reach
  87.941 and 0.256 um. The top's router drew wires in those two strips:
  ``drt::check_drc`` over each bank's outline, on the database read again
  from DEF with the final abstract, found 178 shorts of 81 nets against
  the new obstructions, in banks 0, 1, 2, 4, 5 and 6, on M2 to M5 along the
  banks' right edges next to the band, where top nets cut through the
  strip. In the GDS three groups of them touch the banks' own shapes
  (LVS). The ECO's routing stage now
  reads its database from DEF with the level's LEFs, which name the bank's
  abstract as it is now (``flow/rjd_top/eco_route_input.tcl``), and routes
  every net from a new global route, with the level's layer adjustments and
  the clock nets from the constraints (a DEF keeps neither). A build that
  starts from the bank's final views never meets this.
- ``crossings``. This version of sign-off searches no crossings in a mode
  that only shifts scan chains, so the entry for the shift mode's reset
  bypass matched nothing. The entry is dropped, with a comment in the
  configuration.
- ``rtl``. The top's synthesis merges unpacked arrays into wide memory words and
  leaves some registers unnamed: the scoreboard's ``limit[3]`` of 3 bits is
  one 9-bit register ``limit[0]``, ``commit_count[32]`` of 4 bits one
  register of 128, and 126 netlist registers (among them the three flops
  that synthesis left unnamed, such as ``_57680_``, and ``u_parser.state``)
  and 254 RTL registers have no partner by name. The
  check reads 14 registers as different (the scoreboard's ``committed[1]``,
  ``remaining[1]``, ``commit_count`` and ``limit[0]``) and one output bit,
  ``job_desc[8]``. A trace of the netlist's fan-in shows the ``limit`` bits
  fed from the right configuration registers (bits 0 to 2 from
  ``equalizer_slots``, 3 to 5 from ``demap_slots``, 6 to 8 from
  ``ldpc_slots``), and the 24 gate-level runs of the final netlist pass.
  The registers read as different are the elements held in the low bits of
  the widened words (``limit[0]``, ``commit_count[0]`` and ``[1]``, whose
  bits 0 to 7 the netlist names ``commit_count[0][0]`` to ``[7]``) and the
  two registers fed by ``commit_count[1]``; whether any difference is
  functional is not settled. The fix is a
  synthesis that keeps each array element's registers, and a top rebuilt
  from it. A trial synthesis of the top (``flow/synth.tcl`` with ``proc``
  and ``memory_map`` run after ``hierarchy``, in a scratch folder) names
  every flop after its RTL element (``limit[1][0]`` and so on), leaves no
  flop unnamed (three before), and gives 36,147 cells against 36,086 and
  5,049.2 um2 against 5,036.1; it has not been taken through the flow or
  sign-off. Both rows are in ``signoff/pending``.
- ``drc``: M4.W.3 over the SRAMs, the pending ``tool:`` row, tried again
  and still 1,138 markers; nothing else beyond the stock blocks' rules on
  the 231 windows that the deck ran.

Top rerouted on the bank's final abstract
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -o build/rjd_top/stamps/bank_views -o build/rjd_top/stamps/cts
LEVEL=rjd_top THREADS=8 gds`` then ran the ECO's routing stage again from
``eco_placed.odb`` (the repair step's stamp was unchanged): DEF written and
read again with the final abstract, every wire taken off (51,016 nets), a
new global route (1,377 clock nets found, layer adjustments 0.3 as at the
global-route stage, no overflow) and the detailed route. Two first attempts
were stopped in their global route, one with no constraints read (no clock
net found) and one without the layer adjustments, which a DEF does not keep
(0% derating against the route stage's 33%).

The detailed route took 9,495 s at 8 threads (peak 29.5 GB); its passes
left 16,714, 2,167, 1,627, 66, 12, 12 and 0 violations. Post-route and
finish::

    postroute   493 s  setup WNS   -17.1 TNS     -17.1 ps  hold WNS FF    0.9 ps  cell area  6999.7 um2  utilization 14.8 %  cells swapped 46
    finish      142 s  setup WNS   -17.1 TNS     -17.1 ps  hold WNS FF    0.9 ps  cell area  6999.7 um2  utilization 14.8 %  parasitics extracted

The flow's -17.1 ps is its one unconstrained scan path into a bank
(``g_bank[4].u_bank/scan_in[1]``), which the sign-off modes hold by case
analysis. The post-route stage made 13 drivers SLVT for slew, six clock
leaves SLVT for hold, and three clock buffers SLVT for port skew (+51.7 to
-36.8 ps on its measure). The new global route changed the bank clock
branches: the stage measured the bank residual at SS -31.0 and FF +22.4 ps,
the worst of each corner on different banks, and only one of its 22
candidates helped (SS -29.8, FF +22.8 ps).

Flat timing on it (``make flat-timing FLAT_CORNERS="SS FF"``)::

    corner mode   setup WNS   setup TNS  hold WNS    hold TNS bnd setup  bnd hold   bank0   bank1   bank2   bank3   bank4   bank5   bank6   bank7 axi_clk
    SS     func         9.1         0.0       1.7         0.0      60.6      22.6    -5.4     4.7   -31.0   -20.3    -5.6     3.6   -31.3   -20.6     3.4
    SS     shift     4355.5         0.0      12.5         0.0    8907.2      22.6   -26.5   -16.4   -51.8   -41.4   -26.7   -17.4   -52.2   -41.7    -2.6
    FF     func       165.0         0.0       1.1         0.0     333.4      20.2    14.2    22.6    -8.3    -0.4    14.0    21.7    -8.6    -0.7    11.6
    FF     shift     4626.0         0.0       3.8         0.0    9389.2      20.2     4.5    13.1   -18.0   -10.2     4.3    12.0   -18.3   -10.5     6.7
    29 passed, 3 failed

Setup and hold are met flat, with at least 20.2 ps of hold on every path
across the bank boundary, but the bank residual misses its 20 ps in the
functional mode again: banks 2, 3, 6 and 7 (the east columns) up to 31.3 ps
early at SS, and banks 1 and 5 up to 22.6 ps late at FF. The east and west
branches now differ by about 26 ps at SS, which a Vt swap cannot take up;
the branches need their delays set again on this route (the ECO's clock
balance step, run on the rerouted database).

``signoff run signoff/rjd_top.toml -j 12 --record`` on it (54 minutes)::

    SIGNOFF FAIL rjd_top (not signed off): 26 passed; failed: slack; open: rtl, drc; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  slack        fail setup/func/SS: -0.000199 ns (at least 0), dmr3_req_valid to u_rd_alloc.last_winner[0]_reg/D; 1 of 21929 endpoints miss
                       hold/func/FF +0.565 ps, hold/func/TT +5.66 ps (dmr3_req_addr[3] to g_rd_port[3].u_rd_port.held_addr[3]_reg/D)
    PASS  macros       7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    3 of 3 items passed
    PASS  clocks       port skew 34.4 ps at SS (at most 44.45)
    PASS  electrical   worst slew 319.2 ps at SS (at most 320)
    PASS  ir           drop/VDD 1.5106 %, drop/VSS 1.497 %
    PASS  power        131.1 mW
    OPEN  rtl          the two pending rows (the same 1 output and 1,373 registers)
    OPEN  drc          rule/M4.W.3 1,138, the pending tool: row

The abstract and the LVS shorts are mended. The one new miss is the input
path's setup at SS, 0.2 ps short: the post-route stage's setup rounds repair
to zero on their own timing, and the port budget's reference register moves
with each clock swap, so this stage's figure and sign-off's differ by a few
tenths of a picosecond. It is in ``signoff/pending``; the rounds need a small
margin. The checks on this database (``make LEVEL=rjd_top THREADS=2
checks``) pass: the five chains shift through (7,542, 7,550, 7,542, 7,551
and 50 flops), every control output is known after reset, SLVT 209 of
49,807 cells (0.4%), utilization 14.8%.

Setup margin, bank residual search and register names
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three changes followed that run, none of them to a wire.

The post-route stage's setup rounds now repair every path under 2 ps of
slack at SS, not under zero (``flow/postroute.tcl``). The top's hook
(``flow/rjd_top/postroute.tcl``) now tries every buffer of the bank
branches, not only each branch's last one, and keeps a swap that lowers the
sum of the two corners' worst residuals by 0.5 ps without raising the worst
of both, since the misses at SS and FF lie on different banks and no single
swap lowered the worst of both. ``make -o build/rjd_top/stamps/bank_views -o
build/rjd_top/stamps/cts LEVEL=rjd_top THREADS=8 postroute``::

    postroute   872 s  setup WNS   -17.0 TNS     -17.0 ps  hold WNS FF    0.9 ps  cell area  6999.7 um2  utilization 14.8 %  cells swapped 52

(-17.0 ps is again the flow's unconstrained scan path into
``g_bank[4].u_bank/scan_in[1]``.) The rounds made 28 swaps; the input path
that sign-off had read at -0.2 ps (``u_rd_alloc.last_winner[0]_reg/D``)
went from -1.7 to +3.0 ps on the stage's timing. The residual search kept
two of 28 candidates (``bank_clock_west_column_2_1`` and ``clock_delay_819455``
to SLVT), SS -31.0 and FF +22.4 ps to SS -29.8 and FF +21.2 ps on its
measure. Every other candidate was refused: the east branches' buffers,
made SLVT, clock banks 2, 3, 6 and 7 sooner still (SS up to -38.4 ps), the
delay chain and upper levels of the top's register tree, made SLVT, leave
hold at FF below zero (-0.1 to -0.8 ps), and the west branches' upper
buffers (FF down to +18.2 ps) worsen the stage's worst setup path. To clock
the east banks later needs a slower cell than the flow's low-Vt BUFx12f,
or another delay buffer and so another route.

Flat timing on the finished top (``make flat-timing FLAT_CORNERS="SS
FF"``)::

    corner mode   setup WNS   setup TNS  hold WNS    hold TNS bnd setup  bnd hold   bank0   bank1   bank2   bank3   bank4   bank5   bank6   bank7 axi_clk
    SS     func        10.5         0.0       0.7         0.0      60.6      22.6    -5.4     0.1   -31.0   -20.3    -5.6    -1.0   -31.3   -20.6     3.4
    SS     shift     4355.5         0.0      12.6         0.0    8907.3      22.6   -26.5   -21.0   -51.8   -41.4   -26.7   -22.1   -52.2   -41.7    -2.6
    FF     func       164.2         0.0       1.1         0.0     333.4      20.2    14.2    21.0    -8.3    -0.4    14.0    20.1    -8.6    -0.7    11.6
    FF     shift     4626.0         0.0       3.8         0.0    9389.2      20.2     4.5    11.5   -18.0   -10.2     4.3    10.5   -18.3   -10.5     6.7
    29 passed, 3 failed

Setup and hold stay met flat (+10.5 ps at SS, +0.7 ps hold at SS, +1.1 ps
at FF, boundary hold +20.2 ps). The bank residual still misses: -31.3 ps at
SS on the east banks, +21.0 ps at FF on bank 1, and -52.2 ps at SS in shift.

Register names. Two ways of meeting the rtl check's names were tried on
the finished database, each with ``signoff run ... --only rtl`` in a folder
of its own:

- The scoreboard's and parser's unpaired registers listed under
  ``[[retimed]]``, so that what they feed rests on random runs: rtl stayed
  open, with more registers unpaired (524 of the RTL, 343 of the netlist)
  and 1,061 next states unproved (550 s). The entry was taken out again.
- The flip-flops of the three arrays that synthesis had read as memories
  renamed after their elements, in a scratch copy of the database: bit k of
  word w of an array of W-bit elements, with b bits a word, named as bit
  k mod W of element w * b / W + k div W (``limit[0][3]`` became
  ``limit[1][0]``; ``commit_count`` is two words of 64 bits,
  ``request_engine`` two of 32). rtl passed, 6 of 6 items, every output and
  every next state proved (373 s), and equiv against the unrenamed
  synthesized netlist passed too (140 s). The names of ``u_parser.state``,
  the parser's ``stage3_tones`` bits and the descriptor buffer's merged bits
  needed nothing once these were paired.

The top's finish hook now runs this renaming (``flow/rjd_top/register_names.tcl``,
201 flip-flops) on the routed database before the final database, netlist
and parasitics are written; it stops with an error where an array's
flip-flops don't make whole words of whole elements (tried once with
``limit`` given 4 elements: "u_scoreboard.limit has 9 flip-flops, not 12").
No cell, pin or wire changes. The synthesized netlist keeps synthesis's
names; the trial synthesis that names the elements at the source (above)
stays the cleaner fix for a rebuild. The two rtl rows and the slack row
left ``signoff/pending``.

``make LEVEL=rjd_top THREADS=2 checks`` on the renamed database: the five
chains shift through (7,542, 7,550, 7,542, 7,551 and 50 flops), the
four-state reset run passes.

``signoff run signoff/rjd_top.toml -j 12 --record`` on the renamed top
(67 minutes, the DRC deck 4,010 s of them; ``runs/signoff.csv``)::

    SIGNOFF OPEN rjd_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  slack        33 of 33 items passed
            setup/func/SS +1.5 ps, dmr1_req_valid to g_rd_port[3].u_rd_port.wait_age[1]_reg/D
            hold/func/FF +0.565 ps, hold/func/TT +5.66 ps (dmr3_req_addr[3] to g_rd_port[3].u_rd_port.held_addr[3]_reg/D)
    PASS  rtl          921 of 921 outputs and 8,642 of 8,642 next states proved equal to the RTL
    PASS  equiv, lvs, macros, crossings, routing, gatesim (24 of 24), mutants, coverage, bench
    PASS  clocks       port skew 34.4 ps at SS (at most 44.45)
    PASS  electrical   worst slew 319.2 ps at SS (at most 320)
    PASS  ir           drop/VDD 1.5106 %, drop/VSS 1.497 %
    PASS  power        131.1 mW on test=workload, TT
    OPEN  drc          rule/M4.W.3 1,138, the pending tool: row (tried again, unchanged)

Every check but DRC passes; DRC is open only on the pending ``tool:`` row.
The top is not signed off (SIGNOFF OPEN), and the flat bank residual,
which sign-off does not measure, stays missed.

Bank rebuilt from the committed scripts. The bank's ECO, routing and
post-route stamps had gone stale, since ``flow/eco_route.tcl`` and
``flow/postroute.tcl`` changed after its signed-off databases were made. In
a clean clone at the same commit, with a copy of the bank's build folder,
``make LEVEL=rjd_bank THREADS=8 gds views`` ran the stages again (eco 155 s,
eco_route 4,583 s, postroute 73 s, finish 66 s): the final netlist, DEF,
SPEF, LEF abstract and the three Liberty views came out byte for byte equal
to the signed-off ones (md5), so the signed-off bank is what the committed
flow makes.
