Fourth pass: make signoff from an empty build folder
====================================================

Why the pass
------------

The session started on a new machine with no ``build/`` folder, so every
database of the third pass was gone. ``make signoff`` had never run end to
end: on the third pass's stage times it needed eight to nine hours, more
than one session. This machine runs the flow about 2.8 times as fast (the
bank's detailed route took 49 min where it took 2 h 18 min, at the same 8
threads), so the whole target was started as one command at 15:43 UTC on
commit 60c14f9:

::

    make signoff THREADS=8

which runs, in order, ``make LEVEL=rjd_bank gds views``, ``signoff run
signoff/rjd_bank.toml``, ``make LEVEL=rjd_bank checks``, ``make
LEVEL=rjd_top gds``, ``signoff run signoff/rjd_top.toml``, ``make
LEVEL=rjd_top checks`` and ``make flat-timing``. Unlike the third pass, the
top is placed, clocked, routed and repaired on the bank's final views from
the start, as a clean checkout builds it.

One change was committed while the bank was being built, before the top's
part of the target started, and the top's stages ran on it (commit 67a4af0):
the top's post-route bank clock balance may now take a bank branch's
buffer to RVT, the kit's slowest flavour on the same footprint. On the third
pass the east banks were clocked 31 ps early at SS with every branch buffer
already in LVT, and with SLVT alone the search could only clock the top's
registers sooner, which broke hold at FF. In the kit's Liberty a BUFx12f
driving 46 fF from a 40 ps edge takes 44.2 ps in LVT and 56.9 ps in RVT at
SS, and 24.7 and 30.3 ps at FF, so an RVT buffer delays its banks by about
12.7 ps at SS and 5.6 ps at FF, which also narrows the banks' spread between
the corners. The top reads the RVT buffers' LEF, layout and Liberty at every
corner (``flow/rjd_top/settings.tcl``) and keeps RVT out of mapping and
repair; flat timing and the scan and reset simulations read RVT cells too.
A scratch session on the bank's clock-tree database, with the RVT LEF and
Liberty read, swapped one BUFx12f clock buffer to RVT in place (same width,
972 database units) and saw the arrival at its sink grow; nothing else of
the change had run before the top's stages.

Bank
----

``make LEVEL=rjd_bank THREADS=8 gds views`` from synthesis (15:43 to
17:03, 1 h 20 min)::

    place        48 s  setup WNS    76.8 TNS       0.0 ps  hold WNS FF    n/a     cell area  2344.3 um2  utilization 52.8 %
    cts          48 s  setup WNS    10.1 TNS       0.0 ps  hold WNS FF    4.9 ps  cell area  2566.0 um2  utilization 57.8 %  hold buffers 1346
    grt          81 s  setup WNS    12.8 TNS       0.0 ps  hold WNS FF    1.9 ps  cell area  2569.6 um2  utilization 57.9 %  overflow 0  hold buffers 35
    route      2939 s  setup WNS    12.8 TNS       0.0 ps  hold WNS FF    1.6 ps  cell area  2569.6 um2  utilization 57.9 %  DRC violations 0
    eco        1393 s  setup WNS    23.7 TNS       0.0 ps  hold WNS FF    5.1 ps  cell area  2575.7 um2  utilization 58.0 %  cells changed 33  DRC violations 0
    postroute    42 s  setup WNS     6.4 TNS       0.0 ps  hold WNS FF    5.0 ps  cell area  2575.7 um2  utilization 58.0 %  cells swapped 13
    finish       33 s  setup WNS     6.4 TNS       0.0 ps  hold WNS FF    5.0 ps  cell area  2575.7 um2  utilization 58.0 %  parasitics extracted

Synthesis took 6 s, the floorplan 4 s, the grid 11 s, the ECO's repair step
71 s and its routing 1,396 s, the stream-out 4 s and the three Liberty
views 15 s each. Every stage figure equals the third pass's.

``signoff run signoff/rjd_bank.toml -j 8`` (about 4.5 minutes)::

    SIGNOFF PASS rjd_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures equal those of the third pass's recorded run
(``runs/signoff.csv``), and its record check passed: setup +6.375 ps at SS,
hold +4.473 ps at FF, 18,382 placed cells, 2,575.72 um2 of cells, IR drop
0.46%, 11.50 mW, 0 DRC markers beyond the stock blocks' rules.

``make LEVEL=rjd_bank checks``: the four chains shift a pattern out after
exactly 675, 676, 675 and 676 cycles; every control output is known after
reset; SLVT 31 of 18,382 cells (0.2%); 1,314 of 1,314 SRAM supply landings
on an SRAM supply pin of their net.

Top, first run of its stages
----------------------------

``make LEVEL=rjd_top gds`` inside ``make signoff``: synthesis (32 s, run
ahead beside the bank's route), floorplan and grid from 17:07, on the
bank's final views::

    place       109 s  setup WNS     1.9 TNS       0.0 ps  hold WNS FF    n/a     cell area  6010.4 um2  utilization 12.7 %
    cts         251 s  setup WNS   -79.4 TNS    -427.2 ps  hold WNS FF    4.8 ps  cell area  6857.6 um2  utilization 14.5 %  hold buffers 7400
    grt         557 s  setup WNS  -173.4 TNS    -376.1 ps  hold WNS FF  -10.0 ps  cell area  6921.0 um2  utilization 14.7 %  overflow 0  hold buffers 685
    route      3325 s  setup WNS  -166.2 TNS    -390.3 ps  hold WNS FF  -11.8 ps  cell area  6952.9 um2  utilization 14.7 %  DRC violations 0

The setup figures from the tree on are the flow's unconstrained scan inputs
into the banks, which sign-off's modes hold by case analysis. The detailed
route (55 min) left 15,741, 2,156, 1,408, 86, 9, 6, 4, 4 and 0 violations.
The tree stage balanced the banks on the final views' clock reports (5
delays on the register tree's side, SS -8.8 and FF +12.9 ps mean residual).

The ECO stage then stopped ``make signoff`` at 18:26 (wall 9,801 s from the
start), in its incremental global route::

    eco: before  setup SS    -2.9 ps  hold SS   -4.1  TT  -18.7  FF  -31.9 ps  hold<0 SS 4  hold<0 FF 286  hold<0 TT 129  slew pins 39
    eco: 1043 cells changed, 2084 nets to route again
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Of the 286 hold endpoints at FF, 198 were the through bus's first stage
(``txb_in_data`` into ``u_txb_stage0.out_data``, up to -31.9 ps), and the
repair added 1,002 BUFx2 hold buffers, against 420 on the third pass; the
incremental route, which holds every other net's route, found no room for
their nets. At the top that route only brings the changed nets' guides up
to date, since the top's routing stage routes every net again from a new
global route. The route now may end with overflow
(``global_route -end_incremental -allow_congestion`` in ``flow/eco.tcl``,
commit 1d2a813). That script is also the bank's, so the bank's ECO ran
again (62 s): its database came out byte for byte the same (md5), and the
bank's routing stage and everything after it stayed current.

``make LEVEL=rjd_top THREADS=8 gds`` from the ECO (19:07 to 20:15,
4,080 s)::

    eco        3116 s  setup WNS    -4.2 TNS      -4.2 ps  hold WNS FF  -10.6 ps  cell area  7032.5 um2  utilization 14.9 %  cells changed 1043  DRC violations 0
    postroute   606 s  setup WNS    -0.7 TNS      -0.7 ps  hold WNS FF   -0.6 ps  cell area  7032.5 um2  utilization 14.9 %  cells swapped 24
    finish       76 s  setup WNS    -0.7 TNS      -0.7 ps  hold WNS FF   -0.6 ps  cell area  7032.5 um2  utilization 14.9 %  parasitics extracted

The ECO's own repair step took 231 s; its routing stage's new global route
of every net had no overflow, and the detailed route (52 min) left 15,461
violations after its first pass and 0 at the end. The eco line's figures
are on the old extraction and so mean little. The post-route setup figure
(-0.7 ps) is again the scan input into ``g_bank[0].u_bank/scan_in[3]``.

The post-route bank clock balance, with the RVT flavour::

    postroute: bank residual SS -20.3, FF +20.7 ps, 25 candidates
    postroute: bank residual, pass 1, bank_clock_west_column_2_1 to BUFx12f_ASAP7_75t_SL, SS -20.3, FF +20.7 to SS -20.3, FF +18.4 ps
    postroute: bank residual, pass 1, bank_clock_east_2 to BUFx12f_ASAP7_75t_R, SS -20.3, FF +18.4 to SS -8.2, FF +18.4 ps
    postroute: bank residual, pass 1, bank_clock_east_column_2_1 to BUFx12f_ASAP7_75t_R, SS -8.2, FF +18.4 to SS -6.8, FF +18.4 ps
    postroute: bank residual, pass 2, bank_clock_east_column_1_1 to BUFx12f_ASAP7_75t_R, SS -6.8, FF +18.4 to SS +5.4, FF +18.4 ps
    postroute: bank residual, pass 2, bank_clock_east_1 to BUFx12f_ASAP7_75t_SL, SS +5.4, FF +18.4 to SS -4.1, FF +18.4 ps

Three east-branch BUFx12f became RVT. Flat timing on the finished top
(``make flat-timing FLAT_CORNERS="SS FF"``, 143 s)::

    corner mode   setup WNS   setup TNS  hold WNS    hold TNS bnd setup  bnd hold   bank0   bank1   bank2   bank3   bank4   bank5   bank6   bank7 axi_clk
    SS     func         2.5         0.0       3.4         0.0      29.6      51.0    -2.3    -0.6    -2.8    -3.7    -3.5    -3.0    -3.1    -4.3     6.8
    SS     shift     4321.0         0.0      23.2         0.0    8933.3      51.0   -11.9   -10.2   -12.1   -13.1   -13.0   -12.6   -12.5   -13.6    12.3
    FF     func       158.4         0.0       0.1         0.0     337.4      27.9    13.0    18.6     3.7     2.3    12.0    16.5     3.4     1.8    13.7
    FF     shift     4612.3         0.0       0.1         0.0    9403.5      27.9     8.2    14.0    -1.3    -2.7     7.2    11.8    -1.7    -3.2    13.5
    32 passed, 0 failed

For the first time every bank residual is within 20 ps, at both corners and
in both modes (SS -4.3 to -0.6 ps, FF +1.8 to +18.6 ps in the functional
mode; SS -13.6 ps at worst in shift), and setup and hold are met flat.

``make LEVEL=rjd_top THREADS=4 checks`` (250 s): the five chains shift a
pattern out after exactly 7,542, 7,550, 7,542, 7,551 and 50 cycles; every
control output is known after reset; SLVT 214 of 50,198 cells (0.4%); four
plain channels of 9.936 um; every pin on its edge; die 479.52 x 239.76 um
(2.000:1).

``signoff run signoff/rjd_top.toml -j 8 --record`` on it was stopped after
31 minutes, in its DRC deck, once two misses were known and the database
was being made again::

    FAIL  slack        fail hold/func/FF: -0.000736 ns (at least 0), eqw0_addr[9] to g_wr_port[0].u_wr_port.spare[137]_reg/D; 2 of 21926 endpoints miss
                       fail hold/shift/FF: the same two paths
    FAIL  equiv        fail registers: 19 of 8623 registers' next states differ from the synthesised netlist: u_scoreboard.commit_count[1][0]_reg ... and 14 more
                       note: 6 registers of the final netlist have no partner: u_scoreboard.commit_count[16][0]_reg ... and 1 more
    PASS  rtl          6 of 6 items passed

and 23 further checks passed (macros, electrical, corners, crossings,
power, lvs, bench, coverage, ir, routing, gatesim, exceptions,
constrained, clocks, sdc, mutants and the design and layout checks).

- Hold. The two input paths into write port 0's spare registers were 0.6
  and 0.5 ps short at this stage's own timing too: the common hold step had
  made their clock leaves SLVT, and the port budgets' reference register
  moved with the clock swaps after it. The top's post-route hook now ends
  with a hold step on the data paths: a buffer on a path under 1.5 ps of
  hold, from the endpoint back, becomes RVT where the endpoint gains, its
  setup keeps 2 ps and neither worst slack gets worse below zero (commit
  06722b3).
- equiv. The finish stage names the scoreboard's array flip-flops after the
  RTL's elements, for the rtl check, which now proves every next state and
  output of this netlist against the RTL. The synthesized netlist keeps
  the wide memory words' names (``commit_count[0][0..63]`` and
  ``[1][0..63]``), so the final netlist's element 1 (``commit_count[1][0..3]``,
  bits 4 to 7 of word 0) meets the synthesized word 1 by name, and element
  16 (word 1's first bits) has no partner. The third pass's run of the same
  renaming passed equiv; why this one pairs differently was not found. The
  fix is to give the flip-flops the elements' names at synthesis, which
  rebuilds the top; it is in ``signoff/pending`` until then.

Top, post-route again and full sign-off
---------------------------------------

``make LEVEL=rjd_top THREADS=8 gds`` (20:45 to 20:58, 762 s) ran the
post-route stage with the new hold step (17 endpoints under 1.5 ps, 14
BUFx2 made RVT, among them the two input paths: -0.6 to +3.8 ps and -0.5 to
+3.7 ps on the stage's timing), then finish and stream-out::

    postroute   655 s  setup WNS    -0.7 TNS      -0.7 ps  hold WNS FF    0.1 ps  cell area  7032.5 um2  utilization 14.9 %  cells swapped 24
    finish       86 s  setup WNS    -0.7 TNS      -0.7 ps  hold WNS FF    0.1 ps  cell area  7032.5 um2  utilization 14.9 %  parasitics extracted

(+0.1 ps is ``u_axil_regs.reject_counter[14]_reg`` to ``s_axi_rdata[14]``,
a path with no buffer on it.) The top's netlist holds 17 RVT cells: three
BUFx12f on the east bank branches and 14 BUFx2.

``signoff run signoff/rjd_top.toml -j 8 --record`` (2,065 s)::

    SIGNOFF OPEN rjd_top (not signed off): 27 passed; open: equiv, drc; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  slack        setup/func/SS +0.102 ps, dmr3_req_addr[2] to u_rd_alloc.last_winner[0]_reg/D
                       hold/func/FF +0.114 ps, u_axil_regs.reject_counter[14]_reg to u_axil_regs.s_axi_rdata[14]_reg/D
                       hold/func/TT +2.853 ps
    PASS  electrical   0 pins over; worst slew 315.9 ps at SS (at most 320)
    PASS  clocks       16 of 16 (port skew 36.5 ps at SS, at most 44.45)
    PASS  ir           1.5104 % (at most 2)
    PASS  power        131.1 mW
    PASS  rtl, lvs, macros, crossings, gatesim (24 of 24), mutants, levels, goals, routing
    OPEN  equiv        the pending row (the same 19 registers and 6 without a partner)
    OPEN  drc          rule/M4.W.3: 1,138, the pending tool: row (tried again with signoff 1.6d, unchanged)

``runs/signoff.csv`` holds this run's figures. Setup and hold pass by
about 0.1 ps each. Flat timing and the checks were run again on this
database (``make flat-timing``, 174 s; ``make LEVEL=rjd_top THREADS=4
checks``, 279 s) and gave the same figures as above: 32 of 32 flat checks
pass, and so do the five chains, the reset run and the floorplan targets.

Wall time
---------

Stage times of this pass, all at 8 threads on this machine: the bank to its
views 1 h 20 min, its sign-off 4.5 min and checks about 40 s; the top's
synthesis to detailed route 1 h 13 min, its ECO with the full reroute 56
min, post-route, finish and stream-out 13 min; the top's sign-off 34 min,
its checks 5 min and flat timing 3 min. In all, about 4 h 30 min. The single
``make signoff`` run stopped at the top's ECO after 2 h 43 min, so that
figure is the sum of its stages, not the wall time of one uninterrupted run.

Open
----

- The top is SIGNOFF OPEN, not PASS: DRC M4.W.3 (``tool:``) and equiv on the
  renamed registers (pending, fix at synthesis, which rebuilds the top).
- The top's setup and hold margins at sign-off are about 0.1 ps.
- ``make signoff`` has not yet run through in one go.
