Sixth pass: slew ECO on the routed top, flat timing as sign-off reads the SDC
=============================================================================

Why the pass
------------

The fifth pass's top failed sign-off on one slew pin: the through-bus net
``bus_data[492]`` reached its far load ``place16780/A`` with a 327.3 ps edge
at SS against 320. On the routing stage's extraction that pin was under
272 ps (85% of the limit): the ECO's routing routes every net again from a
new global route, and that route gave the net a longer path. No stage after
it could add a buffer. Its flat timing also missed shift-mode hold on three
input paths that sign-off finds met, and the shift-mode bank residual at FF.

Flat timing (commit 37b2b78)
----------------------------

Two causes were found in our own flat-timing session, not in the design:

- The SDC counts the port budgets from the register nearest the mean clock
  arrival of the layout's registers (``at_mean_arrival``). At the top's
  sign-off the banks are macros, and the search leaves their registers out;
  in the flat netlist their flops are plain cells, and the search took one
  of them. At FF in the shift mode that reference's early arrival was
  246.4 ps, where sign-off's reference (``u_rd_return.g_port[1].data[95]_reg``)
  has 251.1 ps, so every input path had 4.7 ps less hold in flat timing.
  Sign-off's ``dmr1_req_addr[7]`` path has +2.1 ps; flat timing had -3.4 ps.
- In the shift mode the SDC holds ``scan_en`` at 1, and an ICG whose SE is
  held at 1 passes no rising edge in OpenSTA. 26,920 flops behind the top's
  54 clock gates and each bank's 19 had no clock in the flat session, so the
  shift-mode hold, setup and residual figures counted only the ungated
  flops (2,979 top flops and 36 in each bank).

``scripts/flat_timing.tcl`` now wraps two timer commands while the SDC is
read: the register search gets the top's registers alone, and in the shift
mode the case analysis on ``scan_en`` goes to the SE pins of the 30,235 scan
flops, so the clock gates' SE inputs are free and pass the clock. A new
check line (``constraints``) fails when the shift SDC puts no case analysis
on ``scan_en``; it was seen to fail on a copy of the shift SDC without that
line (FF only, 16 passed, 1 failed: ``FAIL FF_shift constraints the shift
SDC put no case analysis on scan_en``).

On the fifth pass's databases the new script gives 34 of 34 checks (it had
29 of 32)::

    corner mode   setup WNS   hold WNS   bnd setup  bnd hold   residual (worst)
    SS     func        10.0        6.2        85.3      51.9   -15.9 (axi_clk)
    SS     shift     1664.5        6.2      4485.3      51.9   -15.9 (axi_clk)
    FF     func       179.1        0.4       364.3      35.0   +17.7 (g_bank[1])
    FF     shift     2890.0        0.4      4617.6      35.0   +17.7 (g_bank[1])

and the port budget reference at FF is sign-off's register,
``u_rd_return.g_port[1].data[95]_reg``, with no flop left unclocked in either
mode. The shift-mode figures now equal the functional ones where the clock
paths are the same, as they are in silicon with the gates open.

Slew ECO stage at the top
-------------------------

A new stage of the top's own, ``flow/rjd_top/slew_eco.tcl``, runs after the
post-route stage's Vt swaps, in the same make rule (``FLOW_POSTROUTE_ECO``
and ``FLOW_POSTROUTE_INPUTS`` in ``flow/rjd_top/rules.mk``; the bank's rules
and stamps are unchanged). It reads ``postroute.odb`` with the ECO routing's
extraction, repairs each signal net that needs it with the ECO stage's
slew-net repair, places the changed cells with every other cell locked, and
writes ``postroute.odb`` again after a detailed route with no violation.

Four runs of ``make LEVEL=rjd_top THREADS=8 gds`` on the fifth pass's
routed top led to it; the first three were stopped:

1. Only the violating net, buffered (one BUFx12f ``wire1`` on
   ``bus_data[492]``), with the fill taken out in a window of 4 um around
   it and put back as FILLER cells, and an incremental detailed route that
   keeps every other wire. 60% into its first pass it had 228 markers on
   nets it had not touched (the fifth pass's scratch trial, which placed all
   the fill again, had 414 after one pass and 374 after three), so it was
   stopped. The log also showed that the ECO routing's database, read from
   DEF, has no global connection rules: the stage now makes them before
   ``global_connect``, so that new cells' supply pins are connected.
2. The same repair, then every net routed again from its guides, as the
   top's ECO routing does (``slew_eco took 3325 s``, 0 violations after the
   sixth pass of the router). ``bus_data[492]`` was mended, but four load
   pins of ``net19095`` (a BUFx3 with four loads) came out at 326.0 ps
   against 320, where the ECO routing's extraction had 315.5 ps, and
   ``net18839`` went from 302.1 to 313.9 ps: routing every net again moves a
   net's edge by up to about 12 ps. Finish: setup +9.1 ps at SS, hold +1.3 ps
   at FF, 4 slew pins over. Not signed off.
3. Every signal net with a standard-cell pin within 20 ps of the limit is
   now repaired (a design-wide max transition of 300 ps in the stage's
   session; the banks' pins, whose limits are their views', are left out),
   with a margin that rises from 25% until the repair changes a cell. The
   fill around each changed cell was freed in a window again, and a trial
   of that part on the second run's database left five buffers without a
   legal place (DPL-0036): the repair had put them over a bank, and the
   rows near them were full. The run was stopped in the post-route stage.
4. As the third, but the fill is taken out in full before any estimate
   (taken out later, the estimator stops with EST-0104) and placed again in
   full after the repair, RVT fillers included (DPL-0050 otherwise), since
   every net is routed again anyway. A trial of the repair and placement on
   the second run's database: 31 nets, 47 buffers added and 17 drivers
   sized up, all placed (at most 10.3 um from where the repair put them),
   and the estimate leaves no net within 20 ps of the limit.

The fourth run (``make LEVEL=rjd_top THREADS=8 gds`` from the post-route
stage, with the stage as committed in 538a0fd): post-route 644 s,
slew ECO 4,127 s, of which the detailed route took about 63 minutes and
ended with 0 violations after its eighth pass (7th, stubborn tiles). Its
report (``build/rjd_top/reports/slew_eco.txt``)::

    before   setup SS     6.7 ps  hold FF    0.4 ps  hold SS    4.8 ps  pins over 320 ps 1  nets within 20 ps 29
    repaired setup SS     6.7 ps  hold FF    0.4 ps  hold SS    4.8 ps  pins over 320 ps 0  nets within 20 ps 0
    detailed route violations: 0
    routed   setup SS     8.2 ps  hold FF    0.8 ps  hold SS    4.9 ps  pins over 320 ps 1  nets within 20 ps 3

29 nets were repaired, each at a margin of 25%: 42 buffers added (BUFx12,
BUFx12f, BUFx10, BUFx4f, BUFx3) and 14 drivers sized up; detailed
placement moved them at most 10.3 um, and the fill was placed again
(166,269 cells). On its own extraction one pin was still over the limit:
``place15996/Y``, 323.2 ps at SS, the output of a BUFx2 that drives one of
the resized drivers, whose larger input took it over; that net was not
within 20 ps of the limit before.

The top's finish hook (``flow/rjd_top/finish.tcl``) therefore makes the
driver of any standard-cell pin still over the limit SLVT, on the same
footprint, on the slew ECO stage's extraction, before the final database is
written; that changes no wire. It made ``place15996`` SLVT. A first run of
the hook wrote the RVT fill into ``final.v`` (the finish stage removes only
the flow's L and SL fill from the netlist), which stopped the scan check's
Verilator build and the flat timing sessions (``MODMISSING
DECAPx10_ASAP7_75t_R``); the hook now adds the RVT fill to the cells that
the netlist leaves out, and the sign-off run that had started on that
netlist was stopped and started again.

Finish (129 s) on the final extraction::

    finish      127 s  setup WNS     8.2 TNS       0.0 ps  hold WNS FF    0.8 ps  cell area  7024.0 um2  utilization 14.9 %  parasitics extracted

with no pin over the slew limit (``final_electrical.txt`` empty) and the
GDS in 9 s.

Flat timing on the new top
--------------------------

``make THREADS=4 flat-timing FLAT_CORNERS="SS FF"`` (163 s): 34 of 34 checks
pass::

    corner mode   setup WNS   hold WNS   bnd setup  bnd hold   residual (worst)
    SS     func        10.0        6.8        68.5      50.6   -16.2 (axi_clk)
    SS     shift     1653.4        6.8      4486.7      50.6   -16.2 (axi_clk)
    FF     func       182.1        0.8       363.1      36.2   +16.4 (g_bank[1])
    FF     shift     2876.5        0.8      4619.7      36.2   +16.4 (g_bank[1])

The bank residual is -1.8 to +2.4 ps at SS and +3.9 to +16.4 ps at FF, and
axi_clk's -16.2 ps at SS and +0.8 ps at FF. The port budgets' reference
registers lie within 0.5 ps of the mean of the top's flops.

``make LEVEL=rjd_top THREADS=4 checks`` (271 s): all pass. The five chains
shift a 7,615-bit pattern out after exactly 7,542, 7,550, 7,542, 7,551 and
50 cycles; all 21 control outputs are known after reset; SLVT 237 of 50,031
cells (0.5%); utilization 14.9% beside the banks; four plain channels of
9.936 um; every pin on its edge; die 479.52 x 239.76 um (2.000:1). Seven
cells are RVT, as before.

Sign-off
--------

``signoff run signoff/rjd_top.toml -j 8 --record`` (2,114 s), with the two
slew rows taken out of ``signoff/pending`` before the run::

    SIGNOFF FAIL rjd_top (not signed off): 26 passed; failed: routing, drc, lvs
    PASS  electrical   13 of 13 items passed (no slew pin over the limit)
    PASS  slack        setup/func/SS +24.8 ps, u_credit_rx.credit[4]_reg/QN to u_scoreboard.ldpc_out[12][3]_reg/D
                       hold/func/FF +0.8 ps, u_scoreboard.picked_class[1]_reg/QN to u_job_tx.built[1]_reg/D
                       hold/func/SS +6.8 ps, dmr2_req_addr[9] to g_rd_port[2].u_rd_port.held_addr[9]_reg/D
                       the shift mode the same
    PASS  clocks       port skew 39.7 ps at SS (at most 44.45), clock slew 21.3 ps
    PASS  ir           1.5104 % VDD, 1.497 % VSS (at most 2)
    PASS  power        131.12 mW
    PASS  equiv, rtl, macros, crossings, gatesim (24 of 24), mutants, bench, coverage and the rest
    FAIL  routing      5 of 21 items passed: Min_Area/M2 19,805, V1 and corner spacing and 12 more rules
                       note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  drc          2 of 11 items passed: V1.M2.EN.2 33,002, M3.S.6 2,301, M2.S.6 413 and 5 more; gds/wires 10;
                       M4.W.3 1,138 (the pending tool: row, tried again, unchanged)
    FAIL  lvs          6 of 7 items passed: gds/wires, 10 wires, vias or pins of the database missing from the GDS (M2)

The slew fix holds: electrical passes for the first time on this top, with
setup, hold, clocks, IR and power as on the fifth pass. The new failures all
come from one fault in the new stage: it wrote ``postroute.odb`` after its
own ``extract_parasitics``, which drops the detailed router's patches from
the database, as the finish stage's own comment says and as sign-off's note
repeats. The final DEF has none of the RECT patches that the earlier tops'
DEFs had (80,032 in the fourth pass's), and the routing, DRC and LVS checks
find the missing metal. Commit 342fa88 writes the database before the
extraction. Each failing item is a row in ``signoff/pending`` (25 rows,
added after this run), to be taken out once the top is built again.

Top built again with the fix
----------------------------

``make LEVEL=rjd_top THREADS=8 gds`` with commit 342fa88, from the post-route
stage (post-route 532 s, slew ECO 3,462 s, finish 121 s, GDS 10 s): the
same repair (29 nets, 42 buffers, 14 drivers), 0 router violations after the
router's eighth pass, the same figures on the extraction (setup +8.2 ps at
SS, hold +0.8 ps at FF, the finish hook's one SLVT swap on ``place15996``),
no slew pin over the limit, and 80,170 patch RECTs in the final DEF where
the signed-off run's had none. The full sign-off has not been run on it
yet. ``signoff run signoff/rjd_top.toml -j 8 --only routing,lvs --out
build/signoff-patch`` (about 11 minutes) on it: every routing and LVS item
passes, and the only failures are the 17 pending rows of those two checks,
which sign-off now asks to remove (``nothing fails under the pending row``).
Those rows were taken out after the run; the eight DRC rows stay until a
full sign-off run, which this session had no time left for.

Sign-off of the rebuilt top
---------------------------

The eight DRC rows of the patch fault were taken out of ``signoff/pending``
(commit 3c25a65), leaving the ``tool:`` row M4.W.3, and ``signoff run
signoff/rjd_top.toml -j 8 --record`` (signoff 1.6d, 2,092 s for its DRC,
the longest check) ran on the rebuilt top in ``build/`` from 09:42 UTC on
12-23::

    SIGNOFF OPEN rjd_top (not signed off): 28 passed; open: drc
    PASS  slack        setup +24.8 ps at SS, hold +0.75 ps at FF, both modes (33 of 33)
    PASS  electrical   13 of 13 (no slew pin over the limit)
    PASS  routing      6 of 6;  PASS  lvs  7 of 7;  PASS  ir  2 of 2;  PASS  power  4 of 4
    PASS  equiv, rtl, clocks, gatesim (24 of 24), mutants, coverage, bench and the rest
    OPEN  drc          3 of 4 items passed; rule/M4.W.3: 1138 markers [open: tool: ...]

Every figure that ``--record`` writes to ``runs/signoff.csv`` is the same as
the failed run's above (setup 0.024775 ns, hold 0.000752 ns, 131.115 mW,
50,031 cells by the structure check, 7,023.97 um2 of cells, 1.0474 m of
wire). The routing, LVS and DRC items that failed on the missing patches
all pass, so the stage's fix is confirmed by sign-off. DRC M4.W.3, tried
again with signoff 1.6d, finds the same 1,138 markers over the SRAMs; it
stays the one pending row, with its ``tool:`` reason. The deck ran on 231 of
the die's 1,152 windows, as sign-off samples them.

Flat timing and the checks were run again on this database: ``make THREADS=4
flat-timing FLAT_CORNERS="SS FF"`` (118 s) gave 34 of 34 checks with the same
figures as the table above (setup +10.0 ps at SS, hold +6.8 ps at SS and
+0.8 ps at FF, residual within -16.2 to +16.4 ps), and ``make LEVEL=rjd_top
THREADS=4 checks`` (201 s) passed: chains of 7,542, 7,550, 7,542, 7,551
and 50 flops, 21 of 21 reset outputs, SLVT 237 of 50,031 (0.5%),
utilization 14.9%, channels 9.936 um, 2.000:1.

make signoff from a clean checkout (commit 3c25a65)
---------------------------------------------------

To measure its wall time, a clean clone of commit 3c25a65 with its own empty
build folder ran ``make signoff THREADS=8`` from 09:42:58 UTC on 12-23,
beside this build's sign-off run, flat timing and checks for its first 50
minutes and alone after that. It ran without a stop and ended at 14:49:48
UTC with make's error after the top's sign-off (``rc 2 wall 18410 s``):
5 h 7 min. The top's checks and flat timing, the two steps after the
top's sign-off in ``make signoff``, did not run, since the sign-off failed.

Stage times (s): bank synthesis 6, floorplan 5, grid 11, placement 56, tree
44, global route 89, detailed route 3,364, ECO 61, ECO route 1,240,
post-route 30, finish 32, GDS 4, views 42 (bank views at 11:06:02, 1 h 23
min in); bank sign-off about 4 min, bank checks 36 s; top synthesis 30,
floorplan 7, grid 103, placement 112, tree 258, global route 874, detailed
route 3,233, ECO 209, ECO route 3,113, post-route 263, slew ECO 2,985,
finish 106, GDS 10 (top GDS at 14:19:07, 4 h 36 min in); top sign-off
about 30 min.

The bank came out as the fifth pass's clone did, not as this build's bank:
SIGNOFF PASS, 27 checks, setup +8.3 ps, hold +3.6 ps, 18,405 cells, IR
0.43%, 11.49 mW, and its checks pass. Two builds from empty folders at two
commits (5675897 and 3c25a65, with the same bank inputs) thus gave the same
bank, and this build's bank (18,382 cells by sign-off, from the fourth pass's build)
differs from both; which step makes the difference has not been found.

The top built on that bank was worse at every stage than this build's
top (stage records, setup WNS at SS and hold WNS at FF)::

                 this build (sign-off OPEN)     clean checkout
    tree         -71.8 ps                       -100.2 ps
    global route -93.0 / -12.9 ps               -98.6 / -19.3 ps
    route        -73.8 / -2.1 ps                -156.8 / +0.5 ps
    ECO (input)  +18.4 ps                       -61.2 ps
    ECO          +18.4 / +2.1 ps                -45.7 / -13.3 ps
    post-route   +6.7 / +0.4 ps                 -25.0 / -0.1 ps
    finish       +8.2 / +0.8 ps                 -24.7 / -3.5 ps

The ECO stage repairs hold, slew and the bank clock balance, not setup: on
this build setup was met when the ECO began (on the bank's final views),
and on the clean build it was missed by 61 ps, which the post-route stage's
Vt swaps brought to -25 ps. The worst paths are the read allocator's and the
read ports' arbitration (``u_rd_alloc.last_winner``,
``g_rd_port[3].u_rd_port.wait_age``, ``req_ready``, ``waiting``) and two
scan inputs of ``g_bank[0]``.

Its top sign-off (``signoff run signoff/rjd_top.toml -j 8`` inside make)::

    SIGNOFF FAIL rjd_top (not signed off): 25 passed; failed: slack, clocks, record; open: drc
    FAIL  slack    setup/func/SS -0.96 ps, dmr1_req_valid to u_rd_alloc.last_winner[0]_reg/D (2 endpoints)
                   hold/func/FF and hold/shift/FF -3.5 ps, u_rd_return.g_port[0].data[94]_reg/QN
                   to u_rd_alloc.rd_port[4]_reg/SI (4 endpoints)
    FAIL  clocks   port_skew/func/SS/clk 44.66 ps (at most 44.45), 7 of 2,550 port registers over
    FAIL  record   setup_slack_ns -0.000958, recorded as 0.024775 (within 0.0178)
    OPEN  drc      rule/M4.W.3 1,138 (the tool: row)
    PASS  electrical, routing, lvs, ir (1.51%), power (131.57 mW), equiv, gatesim (24 of 24) and the rest

with 50,851 cells and 7,095.8 um2 of cells (this build: 50,031 and 7,024.0).
So the committed flow, run from a clean checkout, does not reproduce the
signed-OPEN top: its top misses setup by 1 ps, hold by 3.5 ps and the port
skew bar by 0.2 ps. The top's flow has no setup repair after routing, and
its margins at the ECO's input depend on the bank it is built on.

Open
----

- Top: SIGNOFF OPEN, not PASS, on DRC M4.W.3 alone (``tool:``; tried
  again with signoff 1.6d, 1,138 markers, unchanged); ``check-targets``'
  ``sram-landings`` stands in.
- Hold at sign-off is met by 0.75 ps at FF.
- The slew ECO stage buffers every net within 20 ps of the limit because
  routing every net again moves edges by up to about 12 ps; a net outside
  that margin can still cross the limit when a driver it feeds is sized up
  (``place15996``, 23 ps more), which the finish hook's SLVT swap covers
  only while SLVT is enough.
- The finish hook reads the slew ECO stage's extraction from
  ``slew_eco.spef``; where that stage changed nothing it reads the ECO
  routing's.
- The bank's placement is not repeatable run to run (fifth pass).
- ``make signoff`` from a clean checkout (commit 3c25a65) took 5 h 7 min
  to the end of the top's sign-off, and its top FAILS sign-off: setup
  -0.96 ps, hold -3.5 ps at FF, port skew 44.66 ps against 44.45. The
  build in ``build/`` that is SIGNOFF OPEN was made by the same flow on a
  bank that two clean builds do not reproduce. The top's flow needs a setup
  repair after routing (or more margin before it) so that its result does
  not depend on which bank it is built on.
- The bank's builds: two clean ones agree, and differ from this build's bank.
