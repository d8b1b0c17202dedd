Fifth pass: register names at synthesis, top rebuilt
====================================================

Why the pass
------------

On the fourth pass the top's equiv check failed on 19 registers, with 6
more left without a partner: the finish stage named the flip-flops of three
scoreboard arrays (``limit``, ``commit_count``, ``request_engine``) after the
RTL's elements, on the routed database, while the synthesized netlist kept
the names of the wide memory words that Yosys had made of them. The equiv
check pairs the two netlists' registers by name, so the final netlist's
element 1 of ``commit_count`` (bits 4 to 7 of word 0) met the synthesized
netlist's word 1.

The change (commit 5675897)
---------------------------

The top's synthesis hook now names those 201 flip-flops after the RTL's
elements, after mapping (``flow/rjd_top/register_names.tcl``, sourced by
``flow/rjd_top/synth.tcl``), and the finish stage renames nothing. The
synthesized and final netlists then carry the same names, for the equiv
check, and the RTL's, for the rtl check.

A renamed cell moves in the order of instances. Two trial syntheses in a
scratch folder were taken to placement: one with the cells renamed in Yosys,
and one with the names changed in the written netlist's text, which keeps
the file's order of cells. Both gave the same floorplan database (sha256
1606932...), so OpenROAD orders the instances by name, not by the file, and
that placement put most cells somewhere other than the fourth pass's did
(75,884 lines of a dump of 44,530 instance places differ), for the same
HPWL within 0.1%. The top was therefore rebuilt from synthesis, and the
simpler of the two (renaming in Yosys) was kept. The bank is not touched:
its synthesis stamp lists the same files as before.

Top
---

``make LEVEL=rjd_top THREADS=8 gds``, from synthesis, on the fourth pass's
bank (its views unchanged)::

    place       136 s  setup WNS     1.1 TNS       0.0 ps  hold WNS FF    n/a     cell area  6013.0 um2  utilization 12.7 %
    cts         304 s  setup WNS   -71.8 TNS    -194.0 ps  hold WNS FF    4.8 ps  cell area  6837.4 um2  utilization 14.5 %  hold buffers 7166
    grt         723 s  setup WNS   -93.0 TNS    -227.5 ps  hold WNS FF  -12.9 ps  cell area  6938.8 um2  utilization 14.7 %  overflow 0  hold buffers 1236
    route      3589 s  setup WNS   -73.8 TNS    -147.3 ps  hold WNS FF   -2.1 ps  cell area  6973.4 um2  utilization 14.8 %  DRC violations 0
    eco        3426 s  setup WNS    18.4 TNS       0.0 ps  hold WNS FF    2.1 ps  cell area  7014.1 um2  utilization 14.8 %  cells changed 519  DRC violations 0
    postroute   522 s  setup WNS     6.7 TNS       0.0 ps  hold WNS FF    0.4 ps  cell area  7014.1 um2  utilization 14.8 %  cells swapped 10
    finish       76 s  setup WNS     6.7 TNS       0.0 ps  hold WNS FF    0.4 ps  cell area  7014.1 um2  utilization 14.8 %  parasitics extracted

Synthesis took 33 s (``synth: 201 flip-flops named after their array
elements``), the floorplan 7 s, the grid 118 s, the ECO's repair 217 s
(492 hold buffers) and its full reroute 3,439 s with no violation, the
stream-out 10 s.

The first run of the ECO's routing was killed by the kernel's
out-of-memory killer 32 minutes in: a second ``make signoff`` (below) was
routing its own top at the same time, 19 GB beside this route's 28 GB on
the machine's 47 GB. That run was stopped and the ECO's routing was run
again alone (``make LEVEL=rjd_top THREADS=8 gds``), from the same database.

The post-route stage made the bank branch's root buffer and two east
branch buffers RVT and two west ones SLVT (bank residual SS -30.8 / FF
+11.9 ps to SS +4.1 / FF +17.6 ps on its own measure), moved four
hold-path BUFx2 to RVT (SI inputs of ``u_rd_return.g_port[3].data``,
+0.5 ps to +2.3 ps and more) and made seven slew drivers SLVT. Among those
is ``_41690_``, the INVx4 that drives ``bus_data[492]``; that was not
enough (below).

Sign-off
--------

``signoff run signoff/rjd_top.toml -j 8 --record`` (2,020 s), with the equiv
row taken out of ``signoff/pending`` before the run::

    SIGNOFF FAIL rjd_top (not signed off): 27 passed; failed: electrical; open: drc
    PASS  equiv        6 of 6 items passed (every register and output equal to the synthesized netlist)
    PASS  rtl          6 of 6 items passed
    PASS  slack        setup/func/SS +24.5 ps, u_credit_rx.credit[4]_reg/QN to u_scoreboard.ldpc_out[12][3]_reg/D
                       hold/func/FF +0.4 ps, u_scoreboard.picked_class[1]_reg/QN to u_job_tx.built[1]_reg/D
                       hold/func/SS +6.2 ps; the shift mode the same
    FAIL  electrical   slew/func/SS and slew/shift/SS: 1 pin over; place16780/A 327.3 ps (at most 320)
    PASS  clocks       port skew 39.4 ps at SS (at most 44.45)
    PASS  ir           1.5104 % (at most 2)
    PASS  power        131.08 mW
    PASS  lvs, macros, routing, gatesim (24 of 24), mutants, crossings, levels, goals and the rest
    OPEN  drc          rule/M4.W.3: 1,138, the pending tool: row (tried again with signoff 1.6d, unchanged)

``runs/signoff.csv`` holds this run's figures. The top has 49,989 cells and
7,014.1 um2 of cell area.

equiv is fixed: it passes for the first time on a top whose registers carry
the RTL's element names, and rtl passes on the same netlist.

The slew miss is new with this layout. ``bus_data[492]`` runs from the
INVx4 ``_41690_`` at x = 240 um to the BUFx3 ``place16780`` at x = 366 um
(39.5 fF of wire, 41.3 fF in all). The ECO's slew repair judged it under the
limit on the routing stage's extraction, the ECO's routing then routes every
net again from a new global route, and the post-route stage changes only
Vt: ``_41690_`` became SLVT and the edge stayed at 327.3 ps. The miss is in
``signoff/pending`` (rows ``slew/func/SS`` and ``slew/shift/SS``), added
after this run. The fix is a slew ECO on the routed database that buffers
the net and routes it again.

A scratch trial of that ECO (``/tmp/slew_eco.tcl``, outside the flow and
not committed) on ``postroute.odb``: the slew-net repair of the ECO stage,
at a margin of 25%, put one BUFx12f (``wire1``) on ``bus_data[492]``; the
two nets on its pins lost their wires and were routed again incrementally.
Its filler placement first stopped with DPL-0050 (no filler for the RVT
rows of the post-route stage's RVT cells) until the RVT fillers were named
too. Its detailed route did not converge: 414 markers after its first
pass and 374 after the second and third (13 minutes for the first
optimization pass, 28 GB), and it was stopped after about 70 minutes. As on
the third pass, an incremental detailed route of the top leaves markers
on nets that it did not change; the stage may need the top's full reroute
(about an hour), or the markers need reading first.

Flat timing and checks
----------------------

``make flat-timing FLAT_CORNERS="SS FF"`` (147 s): 29 of 32 checks pass.

::

    corner mode   setup WNS   hold WNS   bnd setup  bnd hold   residual (worst)
    SS     func        10.0        8.3        85.3      51.9   -15.9 (axi_clk)
    SS     shift     4306.8       -0.7      8952.3      51.9    -3.5
    FF     func       171.8        0.4       364.3      35.0   +17.7 (g_bank[1])
    FF     shift     4601.4       -3.4      9422.9      35.0   +22.0 (g_bank[1])

Misses: hold in the shift mode at SS (-0.7 ps) and FF (-3.4 ps), on three
input paths into the read ports' ``held_addr`` registers
(``dmr1_req_addr[7]``, ``dmr1_req_addr[8]``, ``dmr2_req_addr[9]``), and the
bank clock residual in the shift mode at FF (+22.0 ps at ``g_bank[1]``,
limit 20 ps). Sign-off, which times the same input paths with the banks as
their Liberty views, finds them met (+0.4 ps at FF, +6.2 ps at SS, both
modes). The shift SDC's port budgets count from the register nearest the
mean clock arrival (``at_mean_arrival``); flat, that mean takes in the eight
banks' registers, which sign-off's does not, so flat timing places the input
budgets elsewhere. That reading is ours and was not tested here. The
post-route stage balances the bank residual in the functional mode alone;
the shift mode's clock paths (clock gates opened by ``test_mode``) are not
in its search.

``make LEVEL=rjd_top THREADS=4 checks`` (216 s): all pass. The five chains
shift a 7,615-bit pattern out after exactly 7,542, 7,550, 7,542, 7,551 and
50 cycles; all 21 control outputs are known after reset; SLVT 236 of
49,989 cells (0.5%); utilization 14.8% beside the banks; four plain
channels of 9.936 um; every pin on its edge; die 479.52 x 239.76 um
(2.000:1). Seven cells are RVT: three BUFx12f bank clock buffers and four
BUFx2 hold buffers.

make signoff from a clean checkout, stopped
-------------------------------------------

To measure ``make signoff``'s wall time in one uninterrupted run, a clean
clone of commit 5675897 with its own empty build folder ran ``make signoff
THREADS=8`` from 22:01 UTC, beside the top's rebuild above. Its bank went
to its views in 1 h 26 min (with the other run on the machine), and its
bank sign-off gave SIGNOFF PASS (27 pass: setup +8.3 ps, hold +3.6 ps, IR
0.43%, 11.49 mW, 18,405 cells); its bank checks passed. Its top was in
detailed routing when the main build's ECO route was killed for memory
(above), and it was stopped at 00:07, so the wall time of one uninterrupted
``make signoff`` is still not measured.

That bank is not the fourth pass's bank. The two builds' synthesized
netlists, floorplans and grids are byte for byte the same, but their placed
databases differ: two neighbouring scan flops
(``u_wq.g_entry[3].held[107]_reg`` and ``[108]``) came out of
``optimize_mirroring`` with their orientations swapped (HPWL 99,238.9 u
against 99,239.0 u), and everything after differs (clock tree hold buffers
1,346 against 1,349; final setup +6.4 against +8.3 ps at sign-off, both
PASS). The same thread count therefore does not make the flow repeat
exactly. OpenROAD's pull request 'dpl: make optimize_mirroring
deterministic' describes this step as not deterministic; whether the
installed 26Q2 build carries it was not checked.

Open
----

- Top: SIGNOFF FAIL on one slew pin (327.3 ps against 320), now pending;
  DRC M4.W.3 (``tool:``) open as before.
- Flat timing: shift-mode hold on three input paths (-3.4 ps at FF) and the
  shift-mode bank residual at FF (+22.0 ps).
- Hold at sign-off is met by 0.4 ps at FF.
- ``make signoff`` has not yet run through in one go; its placement step is
  not repeatable run to run.
