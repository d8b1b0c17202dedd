Seventh pass: setup, hold and port skew of the top built from a clean checkout
==============================================================================

Why the pass
------------

On the sixth pass, ``make signoff THREADS=8`` in a clean clone of commit
3c25a65 built a bank that signs off (PASS) and on it a top that failed
sign-off on three items (runs/sixth-pass.rst, make signoff from a clean
checkout):

- slack: setup -0.96 ps at SS (``dmr1_req_valid`` to
  ``u_rd_alloc.last_winner[0]_reg/D``, 2 endpoints) and hold -3.5 ps at FF
  (``u_rd_return.g_port[0].data[94]_reg/QN`` to
  ``u_rd_alloc.rd_port[4]_reg/SI``, 4 endpoints), in both modes;
- clocks: port skew 44.66 ps at SS against 44.45 ps (7 of 2,550 port
  registers, the latest ``g_wr_port[0].u_wr_port.spare[138]_reg``);
- record, which follows from the slack miss.

The build's stage logs give the causes:

- Setup: the top's routing stage repairs hold and slew alone, and the ECO
  stage after it repaired no setup. The ECO came in at -61.2 ps on its
  extraction (-48.2 ps after its clock balance), where the main build folder's
  top had come in at +18.4 ps; the post-route stage's SLVT swaps then met
  every path but one (``scan_in[1]`` into ``g_bank[0]``, see below) with 2 ps
  to spare, and the slew ECO, which routes every net again, took
  ``last_winner[0]`` back under zero.
- Hold: the post-route stage had met hold at FF to -0.1 ps (its target is
  1.5 ps), and the slew ECO's full reroute moved the scan path into
  ``u_rd_alloc.rd_port[4]_reg/SI`` from +1.7 ps to -3.5 ps. Nothing after the
  slew ECO repairs hold.
- Port skew: the post-route hook's search looks at the one port register
  furthest from the mean. Its one swap turned the worst from 54.4 ps late
  (``g_rd_port[1].u_rd_port.held_addr[8]_reg``) to 49.1 ps early
  (``g_rd_port[3].u_rd_port.g_slot[3].data[72]_reg``), where it stopped with
  nothing to gain on that register's clock path; the late side stayed where
  sign-off read it over the limit.

Changes (commits 2fd9479, 0a92850, 0963ab6)
-------------------------------------------

All three are in the top's own flow files, so the bank's stages and the
top's stages up to routing keep their content stamps.

- ``flow/rjd_top/eco.tcl`` (the top's ECO hook) repairs setup on the
  extraction after the clock balance and before the hold repair:
  ``repair_timing -setup`` with the flow's 10 ps margin, without buffer
  removal, gate cloning and pin swaps. In this session the scan inputs'
  setup is not timed against the core clock (``set_false_path -setup -from
  [get_ports scan_in*]``): the flow leaves ``scan_en`` free so that the shift
  paths get hold repair, the functional mode holds ``scan_en`` at 0, and the
  shift mode times these paths at 100 MHz, where sign-off's worst shift-mode
  setup on the clean build was +4.3 ns at SS.
- ``flow/rjd_top/postroute.tcl`` (the top's post-route hook): the port
  register set comes from the timer (the endpoints of timed paths from the
  inputs other than the clocks, leaving out paths bounded by
  ``set_max_delay``, and the startpoints of paths to the outputs); the search
  keeps the latest and the earliest register, tries the clock path of the
  one further from the mean and then the other's, and keeps a swap that
  lowers the worst distance, or the two sides' sum without raising the
  worst, by 0.5 ps. The hold step by slower data paths takes endpoints under
  4 ps (was 1.5 ps).
- ``flow/rjd_top/slew_eco.tcl``: after its routing and extraction, the
  stage makes the post-route stage's Vt swaps again on its own extraction
  (data-path buffers to RVT for hold under 1.5 ps, capture clock leaves to
  SLVT where a path under zero has no LVT buffer left, SLVT on paths with
  less than 2 ps of setup) and writes them out; a new stage
  (``flow/rjd_top/slew_eco_apply.tcl``) applies them to the routed database
  as the router wrote it. The procedures are shared with the post-route hook
  in ``flow/rjd_top/vt_swaps.tcl``.

Trials on the clean build's databases
-------------------------------------

Each ran in a scratch folder on copies or links of the clean clone's
databases from the sixth pass, at 8 threads (ECO) or 4 (the others).

ECO (``flow/eco.tcl`` with the new hook, on the clean build's
``route.odb`` and ``route.spef``, about 4 minutes each):

1. ``repair_timing -setup`` with every move: stopped at its first move on
   ``[ERROR GRT-0703] No segment was found in the routing that connects to
   the pin position`` (the stage's incremental global route holds the
   routed nets; the moves that remove buffers, clone gates or swap pins
   change nets that keep their wires).
2. Without those three moves: 11 endpoints, 15 cells resized, and the worst
   went from -48.2 to -55.4 ps, every round on one path: the port
   ``scan_in[1]`` through ``input716`` and ``place19234`` (BUFx16f) over a
   48.9 fF net to ``g_bank[0].u_bank/scan_in[1]``, 672.9 ps of slew and
   223.5 ps of wire at the bank's pin, against the bank's 73.9 ps setup.
   Sign-off does not time that path at the core clock (scan_en is held at 0
   in the functional mode), and its electrical check passed on that pin.
3. With the scan inputs' setup untimed in the session::

     eco: before  setup SS   -61.2 ps  hold ... FF  -15.0 ps
     eco: setup   setup SS    14.1 ps  (8 endpoints, 6 cells resized)
     eco: hold    setup SS     1.1 ps  hold SS   10.7  TT    8.7  FF    4.5 ps
     eco: rehold  setup SS     1.1 ps  hold SS   10.7  TT    8.7  FF    5.0 ps
     eco: 376 cells changed, 748 nets to route again

   The hold repair after the setup repair took setup from +14.1 to +1.1 ps
   (on the ECO's estimates). This is the committed hook.

Post-route hook (``flow/postroute.tcl`` on the clean build's ``eco.odb``,
about 5 to 12 minutes):

- With the hold step moved into ``flow/rjd_top/vt_swaps.tcl`` and nothing
  else changed, the stage wrote the same swap list as the clean build's
  post-route stage (``postroute_swaps.txt`` identical).
- The timer's port register set has 2,598 registers, the same count as the
  fanout search found, and still holds the early
  ``g_slot[3].data[72]_reg``. The two-sided search kept 7 swaps: late from
  +54.4 to +40.2 ps (``g_wr_port[1].u_wr_port.head[74]_reg``), early
  -49.3 to -48.7 ps. Sign-off did not count ``data[72]`` as over the limit
  on that build, so the late side is the one that its check read.
- Hold target 4 ps: 85 endpoints, 72 buffers to RVT; the setup rounds still
  met the allocator paths (``last_winner[0]`` -0.7 to +4.8 ps).

Slew ECO's Vt pass (the stage's last part, on a copy of the clean build's
slew-ECO database and its extraction)::

    routed   setup SS   -24.7 ps  hold FF   -3.5 ps  hold SS    1.6 ps
    swapped  setup SS   -24.7 ps  hold FF   -0.6 ps  hold SS    1.6 ps

24 swaps: ``hold27933`` to RVT took ``rd_port[4]_reg/SI`` from -3.5 to
+0.7 ps, and the setup rounds took ``last_winner[0]`` from -2.0 to +8.2 ps
and the read ports' ``req_ready``, ``waiting`` and ``wait_age`` paths to
+0.6 ps or more. Three hold paths stayed at -0.6 to -0.1 ps at FF: each has
one hold buffer, already RVT, and the two clock-leaf swaps tried made other
endpoints worse. The -24.7 ps is the ``scan_in[1]`` path above, which this
session times at the core clock.

First rebuild in the clean clone (commit 0963ab6)
-------------------------------------------------

The sixth pass's clean clone (``/tmp`` clone of 3c25a65 with its own build
folder) was brought to each commit above by ``git pull``, and ``make
LEVEL=rjd_bank THREADS=8 gds views && make LEVEL=rjd_top THREADS=8 gds`` ran
in it from 15:49 UTC on 12-23. By their content stamps make ran no bank
stage and no top stage before the ECO: the earlier stages' results are those
of the sixth pass's one ``make signoff`` run from an empty folder. Stage
times (s): ECO extraction 21, ECO 230, ECO route 3,547 (0 violations),
post-route 172, slew ECO 3,588, slew-ECO swaps 3, finish 144, GDS 14.

Stage records (the flow's own timing; at the ECO and after it the flow still
times the scan inputs at the core clock, so its worst setup is a scan path
into ``g_bank[0]``)::

    eco        setup WNS  -45.7 ps  hold WNS FF -13.3 ps  cells changed 376  DRC violations 0
    postroute  setup WNS   -2.7 ps  hold WNS FF   1.7 ps  cells swapped 24
    finish     setup WNS   -2.3 ps  hold WNS FF   0.6 ps  cell area 7095.6 um2

The post-route stage met every functional path (its one path under 2 ps is
``g_bank[0].u_bank/scan_in[2]``, -2.7 ps), with hold +1.7 ps at FF and the
port-skew search at +40.0 ps late and -49.6 ps early
(``g_rd_port[3].u_rd_port.g_slot[3].data[72]_reg``) after five SLVT swaps.
The slew ECO repaired 39 nets (77 cells added or changed), routed every
net again (0 violations after 7 router passes), and its Vt pass found
nothing to swap: the setup -2.3 ps is the scan path, hold +0.6 ps at FF.
Five pins came out over 300 ps in the session (four loads of net18805 at
334 ps), and the finish hook made two drivers SLVT; the four loads stayed at
321.8 ps against 320.

``signoff run signoff/rjd_top.toml -j 8`` on it (18:04 to 18:45 UTC, no
``--record``)::

    SIGNOFF FAIL rjd_top (not signed off): 25 passed; failed: clocks, electrical, record; open: drc
    PASS  slack        33 of 33: setup +6.17 ps at SS (dmr1_req_addr[1] to
                       g_rd_port[3].u_rd_port.req_ready_reg/D), hold +0.64 ps at FF
                       (u_scoreboard.commit_count[3][2]_reg/QN to commit_count[0][3]_reg/SI), both modes
    FAIL  electrical   slew/func/SS and slew/shift/SS: 4 pins over; worst _36394_/B1 0.3218 ns (at most 0.32)
    FAIL  clocks       port_skew/func/SS/clk: 0.046132 ns (at most 0.04445),
                       g_rd_port[3].u_rd_port.g_slot[3].data[72]_reg/CLK at 0.4068, mean 0.453;
                       20 of 2550 port registers over
    FAIL  record       setup_slack_ns 0.00617, recorded as 0.024775 (within 0.0178)
    OPEN  drc          rule/M4.W.3 (the tool: row)

Setup and hold are met in both modes; the 7 ps of the sixth pass's clean
top's slack misses are gone. Two new misses came from the two steps that
remain noisy:

- net18805 (``place18807``, BUFx3, four loads) read 276.9 ps on the ECO
  routing's extraction, under the slew ECO's 300 ps selection, and 334 ps
  after its full reroute. The slew ECO now repairs every signal net within
  50 ps of the limit (commit ceb2416).
- The port-skew search could only make a clock buffer SLVT or LVT, and the
  earliest registers (the read ports' slot 3) needed a slower clock. An
  LVT buffer may now also become RVT (commit 4a26842). Sign-off read
  ``data[72]`` 46.1 ps before its mean (0.453 ns), the flow's measure
  49.6 ps before its own.

A second rebuild with ceb2416 was stopped in its slew ECO once the port-skew
miss was read, since its post-route stage was the same.

Second rebuild in the clean clone (commit 4a26842)
--------------------------------------------------

The same clone, brought to 4a26842, ran ``make LEVEL=rjd_bank THREADS=8 gds
views && make LEVEL=rjd_top THREADS=8 gds`` from 18:31 to 19:44 UTC on
12-23 (``rc 0``). By the content stamps it ran the top's post-route stage
and everything after it; the ECO and its routing are the first rebuild's.
Stage times (s): post-route 229, slew ECO 3,955, slew-ECO swaps 4, finish
139, GDS 13.

The post-route stage, with RVT among the port-skew search's flavours::

    postroute: 2598 port registers of 8623, late +49.6 ps at g_rd_port[1].u_rd_port.held_addr[7]_reg/CLK,
               early -50.0 ps at g_rd_port[3].u_rd_port.g_slot[3].data[72]_reg/CLK
    postroute: port skew, clkbuf_0_g_rd_port[3].u_rd_port.g_slot[3].slot_clk to BUFx12f_ASAP7_75t_R, ...
    postroute: port skew, clkbuf_0_g_rd_port[2].u_rd_port.g_slot[3].slot_clk to BUFx12f_ASAP7_75t_R, ...
    postroute: port skew left at late +39.7 ps at g_wr_port[1].u_wr_port.spare[52]_reg/CLK,
               early -38.8 ps at g_rd_port[3].u_rd_port.g_slot[3].data[72]_reg/CLK

Seven swaps in all (the two slot-clock roots to RVT, five register-tree
buffers to SLVT); the bank residual step made ``bank_clock_root`` RVT
(SS -28.5 to -8.5 ps, FF +4.6 to +11.6 ps), 37 hold-path buffers became
RVT for 46 endpoints under 4 ps, and the setup rounds left one path under
2 ps, the scan path into ``g_bank[0].u_bank/scan_in[2]`` (-3.1 ps in the
flow's timing, untimed at the core clock by sign-off).

The slew ECO repaired 194 nets within 50 ps of the limit (449 cells added or
changed), routed every net again (0 violations after 7 router passes) and
found nothing for its Vt pass; the finish hook made one driver SLVT
(``place16729``), after which the finish stage's extraction has no
standard-cell pin over 320 ps::

    routed   setup SS   -3.2 ps  hold FF    2.0 ps  hold SS    6.8 ps  pins over 320 ps 1  nets within 50 ps 51
    finish   setup WNS  -3.2 TNS -5.0 ps  hold WNS FF 2.0 ps  cell area 7153.6 um2  utilization 15.1 %

Checks and flat timing on it, in the clone beside its sign-off run:
``make LEVEL=rjd_top THREADS=4 checks`` (313 s) passed: scan chains of
7,542, 7,550, 7,542, 7,551 and 50 flops each shifted through, 21 of 21
control outputs known after reset, SLVT 238 of 51,122 cells (0.5%),
utilization 15.1%, channels 9.936 um, every pin on its edge, 2.000:1.
``make THREADS=4 flat-timing FLAT_CORNERS="SS FF"`` (197 s): 34 of 34
checks pass; functional mode setup +4.1 ps at SS, hold +6.1 ps at SS and
+2.4 ps at FF, boundary setup +66.1 ps and hold +23.6 ps; the bank clock
residual's largest is -10.7 ps at SS (the top's axi_clk flops) and
+11.9 ps at FF (``g_bank[1]``), both modes, against 20 ps.

Sign-off of the second rebuild
------------------------------

``signoff run signoff/rjd_top.toml -j 8 --record`` (signoff 1.6d) in the
clone on that top, from 19:45 to 20:22 UTC (DRC 2,249 s, the longest
check)::

    SIGNOFF OPEN rjd_top (not signed off): 27 passed; open: drc;
        not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  slack        33 of 33: setup +4.10 ps at SS (dmr1_req_addr[1] to
                       g_rd_port[3].u_rd_port.req_ready_reg/D), hold +2.41 ps at FF
                       (txb_in_valid to u_txb_stage0.out_valid_reg/D), both modes;
                       shift-mode setup +4.3 ns
    PASS  electrical   13 of 13: 0 pins over, worst place15733/Y 0.3026 ns (at most 0.32)
    PASS  clocks       16 of 16: port skew 39.55 ps at SS (u_txb_stage1.out_valid_reg),
                       40.61 ps at FF, 0 of 2550 port registers over 44.45 ps
    PASS  ir           VDD 1.5106 %, VSS 1.4969 % (at most 2)
    PASS  power, routing, lvs, equiv, rtl, gatesim (24 of 24), mutants, coverage, bench and the rest
    OPEN  drc          3 of 4 items passed; rule/M4.W.3: 1138 markers [open: tool: ...]

Figures that ``--record`` wrote to ``runs/signoff.csv`` (copied from the
clone): setup 0.004104 ns, hold 0.002408 ns, 131.868 mW, 7,153.57 um2 of
cells, 1.05184 m of wire; 51,122 placed cells. The record check was
not applicable, since the run wrote the figures. The first rebuild's run
without ``--record`` had failed that check: its setup (+6.17 ps) was more than
17.8 ps from the recorded +24.775 ps of the top in the main build folder.

This top is what the committed flow builds from a clean checkout: the
bank from the sixth pass's single ``make signoff`` run from an empty folder
(SIGNOFF PASS, 18,405 cells), the top's stages up to routing from that same
run, and the top's ECO and later stages from the two runs of ``make`` above.
It has not been built by one uninterrupted ``make signoff`` run; by the
sixth pass's 5 h 7 min and this pass's longer ECO and slew ECO (about 20
minutes more) such a run takes about 5 h 30 min on this machine.
The DRC rule M4.W.3 stays the one pending row (``tool:``).
