Twelfth pass: the top's full sign-off, slew at the banks' inputs and port skew
==============================================================================

Why the pass
------------

The eleventh pass took the top at the current RTL to GDS and ran only
sign-off's slack and electrical checks on it (runs/eleventh-pass.rst). This
pass runs the top's full sign-off on that database, on the same machine and
build folder (Xeon at 2.0 GHz, 15 cores, 47 GB), and mends what it and a
new flat check found.

Sign-off's tool notes (``signoff help closing``, 1.6d) again say to write a
partition's timing view for each corner in a run of its own, and from an
SDC without ``set_driving_cell``. The flow does both
(``flow/timing_view.tcl`` loads one corner and make runs it once a corner;
``constraints/rjd_bank_func.sdc`` sets no driving cell while a view is
written). The first clock-to-output arc of the bank's slow view starts at
298.8 ps, the same arc of its fast view at 176.4 ps. Nothing changed.

Full sign-off of the eleventh pass's top
----------------------------------------

``signoff run signoff/rjd_top.toml -j 8 --record`` from 03:38 UTC,
4,793 s::

    FAIL  clocks       14 of 16 items passed, 2659 s
            fail port_skew/func/SS/clk: 0.048886 ns (at most 0.04445), u_txb_stage0.out_data[165]_reg/CLK at 0.5069, mean 0.458; 246 of 2549 port registers over
            fail port_skew/func/FF/clk: 0.046725 ns (at most 0.04445), g_wr_port[3].u_wr_port.spare[92]_reg/CLK at 0.3172, mean 0.2705; 100 of 2549 port registers over
    OPEN  drc          3 of 4 items passed, 4778 s
            fail rule/M4.W.3: 976 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
    FAIL  levels       0 of 1 items passed, 0 s
            fail rjd_bank: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL rjd_top (not signed off): 26 passed; failed: clocks, levels; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: equiv, rtl, LVS, routing, slack (setup +15.7 ps
at SS, hold +3.4 ps at FF), electrical (worst slew 298.3 ps), IR, the 24
gate-level runs, bench, coverage and mutants among them.

- levels: the bank's own sign-off had been run into another folder
  (``--out build/signoff-bank``) on the ninth pass, and sign-off looks for
  it under ``build/signoff``. With no bank run there it also left the
  banks' power out of the top's (39.8 mW against 131.9 mW before). ``signoff
  run signoff/rjd_bank.toml -j 6 --record`` (668 s) gave SIGNOFF PASS
  again, 27 passed, setup +8.3 ps, hold +3.6 ps, 11.493 mW, the ninth
  pass's figures. ``make signoff`` runs the bank's sign-off into that
  folder, so only the main build folder lacked it.
- clocks: the post-route hook's port-skew search had stopped at 51.0 ps
  late on its own extraction (``logs/postroute.log``), on the through bus's
  first stage, ``u_txb_stage0``, whose 256 data registers sit behind one
  clock gate and 18 leaf buffers, and on ``g_wr_port[3]``'s spare entry.
  The search changes one buffer on the worst register's path at a time and
  keeps it only where the worst distance falls; a leaf buffer moves only its
  own registers, so the worst moved to the next leaf and nothing was kept.
- drc: the rule M4.W.3 alone, the ``tool:`` row. Read against the SRAMs'
  outlines (bank placements from the top's DEF, SRAM placements from the
  bank's DEF, by hand with a short script that is not a project check),
  every one of the 1,078 M4.W.3 markers in the 231 windows' reports lies
  over one of the sixteen SRAMs.

A flat slew check
-----------------

The top's flow reports 2,184 bank input pins over its session's lowered
limit of 270 ps, up to 650.9 ps (runs/eleventh-pass.rst), and leaves them out
of its repair on the assumption that the bank's views carry their own
limits. They do not: the bank's Liberty views give its pins no
``max_transition``, so the top's sign-off judges no edge at a bank pin. A
flat session in sta on the final netlists and SPEF of both levels, at SS in
the functional mode, found the edge arriving at the banks' first cells
behind those pins at up to 654.1 ps against their Liberty limit of 320 ps
(``g_bank[0].u_bank/hold4016/A``, behind ``wr_odd[2]``, whose net from the
top's ``place15575`` BUFx3 reaches four banks).

Commit 2f2427d adds this to flat timing (``scripts/flat_timing.tcl``): each
session holds every pin of the flat netlist to its Liberty and SDC slew and
capacitance limits, counts the pins over them by level and names the worst.
On the eleventh pass's final top, ``make THREADS=4 flat-timing
FLAT_CORNERS="SS FF"`` fails it, 38 passed and 4 failed::

    FAIL SS_func max_slew       1228 pins over their limit (1228 in the banks), worst g_bank[0].u_bank/hold4016/A at 654.1 against 320.0
    FAIL FF_func max_slew       567 pins over their limit (567 in the banks), worst g_bank[0].u_bank/input279/A at 609.0 against 320.0

(the same in the shift mode); capacitance passes, and no pin of the top's
own cells is over.

Flow changes
------------

Commit f2c3729 adds a port-skew step to the top's finish hook
(``flow/rjd_top/port_skew.tcl``, run on the slew ECO's extraction, Vt alone,
so no wire changes). It gives every clock buffer and gate at one depth of
the late port registers' clock paths its faster Vt twin together, from the
leaves up (depths 1 to 6), and keeps the change where the worst distance
from the mean over SS and FF falls by 0.5 ps or more, setup at SS gets no
worse below zero and hold at FF no worse below 1 ps; it sweeps again while
a sweep changes something. The early side would take the slower twins in
the same way; no register was early past the step's target of 40 ps.

``make LEVEL=rjd_top THREADS=8 gds`` at f2c3729 ran only the finish stage
(202 s) and the GDS (15 s) again (``reports/finish_port_skew.txt``)::

    port skew: 2597 port registers of 8624, late +50.1 ps (SS u_txb_stage0.out_data[165]_reg/CLK), early -25.6 ps (SS g_rd_port[3].u_rd_port.g_slot[3].data[45]_reg/CLK)
    port skew: late, sweep 1, depth 1: 400 registers, 33 cells changed, now late +49.3 ps (FF g_wr_port[3].u_wr_port.spare[76]_reg/CLK), ...
    port skew: late, sweep 1, depth 2: 400 registers, 10 cells changed, now late +48.1 ps (FF ...spare[76]_reg/CLK), ...
    port skew: late, sweep 1, depth 5: 219 registers, 2 cells not changed (would give late +44.6 ps ..., setup SS -17.14 ps, hold FF 3.39 ps)
    port skew: late, sweep 1, depth 6: 219 registers, 2 cells changed, now late +43.4 ps (FF ...spare[76]_reg/CLK), early -23.8 ps ..., setup SS -11.27 ps, hold FF 2.36 ps
    port skew: left at late +43.4 ps (FF g_wr_port[3].u_wr_port.spare[76]_reg/CLK), early -23.8 ps (SS g_rd_port[2].u_rd_port.g_slot[3].data[117]_reg/CLK)

    finish      202 s  setup WNS   -14.1 TNS     -14.1 ps  hold WNS FF    2.4 ps  cell area  7218.0 um2  utilization 15.3 %  parasitics extracted

45 cells changed: the 18 BUFx8 leaves of ``u_txb_stage0``'s gated clock and
one more, and 26 BUFx12f of ``g_wr_port[3]``'s spare-entry branch, the
through bus's branch and the main tree. The depth-5 change was refused on
0.02 ps of setup on the scan input into bank 0, which sign-off times only
in the shift mode. The flow's setup figure is again that scan input. A
trial of the same step in a scratch copy of the build folder, with
``signoff run signoff/rjd_top.toml --only clocks -j 4`` on its own folder
(1,300 s), passed clocks 16 of 16: port skew 31.0 ps at SS
(``u_txb_stage0.out_valid_reg``) and 41.2 ps at FF
(``g_wr_port[3].u_wr_port.spare[76]_reg``) against 44.45. That trial's
``final.v`` is equal to the main build's.

Trial: the nets into the banks in the slew ECO
----------------------------------------------

Not in the flow. In a scratch clone at a48fe07 with a copy of the build
folder, ``flow/rjd_top/slew_eco.tcl`` was changed to repair every signal net
with a bank input pin within 50 ps of the slew limit or over it, as it
repairs the standard-cell pins (the change is kept as
``flow/trials/slew_eco_bank_pins.patch``). ``make LEVEL=rjd_top THREADS=8
gds`` then ran the post-route stage and the slew ECO again from the ECO's
database, and finish and GDS (9,018 s in all, from 03:59 UTC, beside the
top's sign-off)::

    before   setup SS   -18.5 ps  hold FF    2.4 ps  hold SS   14.4 ps  pins over 320 ps 0  nets within 50 ps 43  bank pins over 320 ps 1221  bank nets within 50 ps 854
    repaired setup SS   -15.1 ps  hold FF    2.4 ps  hold SS   14.4 ps  pins over 320 ps 0  nets within 50 ps 0  bank pins over 320 ps 0  bank nets within 50 ps 0
    routed   setup SS    15.7 ps  hold FF    0.4 ps  hold SS   13.8 ps  pins over 320 ps 3  nets within 50 ps 54  bank pins over 320 ps 8  bank nets within 50 ps 68
    swapped  setup SS    15.7 ps  hold FF    0.9 ps  hold SS   16.4 ps  pins over 320 ps 3  nets within 50 ps 54  bank pins over 320 ps 8  bank nets within 50 ps 68

The repair of 872 nets (854 with a bank pin near the limit, 43 with a
standard-cell pin, 25 of them both) added 1,906 buffers (1,053 BUFx12, 289
BUFx12f, 286 BUFx16f, 162 BUFx10, 104 BUFx6f, 10 BUFx3 and 2 BUFx24) and
sized 348 drivers up;
legalization moved a cell 21.2 um at most. Every net was routed again from
its guides with no violation after eight passes, 2 h 0 min at a peak of
30.2 GB (16,567, 2,322, 1,440, 60, 13, 12, 12, 0 violations). Cell area rose
from 7,218.0 to 7,670.5 um2 (utilization 16.2%). The reroute moved edges
again: three standard-cell pins over the limit (up to 358.2 ps at
``place16792/A``; the finish hook's SLVT drivers left 348.7 ps) and eight
bank pins (up to 356.9 ps at ``g_bank[4].u_bank/wr_data[294]``). The finish
hook's port-skew step started from 54.7 ps late and stopped at 46.0 ps at FF
on the flow's measure. Flat timing on that trial (``make THREADS=4
flat-timing FLAT_CORNERS="SS FF"`` in the clone) failed 6 of 42::

    FAIL SS_func max_slew       11 pins over their limit (8 in the banks, 3 in the top), worst g_bank[4].u_bank/input228/A at 357.1 against 320.0
    FAIL FF_func max_slew       1 pins over their limit (1 in the top), worst place16792/A at 320.2 against 320.0
    FAIL FF_func residual       largest 23.7 ps (g_bank[2].u_bank clk), limit 20.0 ps

(and the same in shift), with setup +11.8 ps at SS and hold +0.9 ps at FF.
So the one reroute left the trial short on three counts, and sign-off was
not run on it. The repair of these nets belongs in the ECO stage's repair,
ahead of its reroute, so that the slew ECO's round finds only what that
reroute moves; that reruns the top from its ECO, two detailed routes of two
hours or more each on this machine, which did not fit in the pass.

Sign-off of the top with the port-skew step
-------------------------------------------

``signoff run signoff/rjd_top.toml -j 8 --record`` from 06:34 UTC on the
finished top of f2c3729, with the bank's own run now under
``build/signoff``, 3,717 s::

    PASS  electrical   13 of 13 items passed, 287 s
    PASS  slack        33 of 33 items passed, 290 s
    PASS  lvs          7 of 7 items passed, 702 s
    PASS  gatesim      24 of 24 items passed, 912 s
    PASS  ir           2 of 2 items passed, 915 s
    PASS  clocks       16 of 16 items passed, 1760 s
    PASS  routing      6 of 6 items passed, 2092 s
    PASS  mutants      2 of 2 items passed, 2804 s
    PASS  rtl          6 of 6 items passed, 2854 s
    OPEN  drc          3 of 4 items passed, 3700 s
            fail rule/M4.W.3: 976 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_symbol_cycles=513 bench_read_latency=10 synth_cells=36054 die_area_um2=1.1497e+05 core_area_um2=1.1471e+05 cell_area_um2=7218 wire_length_um=1.0461e+06 power_mw=131.78 period_ns=0.889 setup_slack_ns=0.01566 hold_slack_ns=0.002364 timed_endpoints=45714 exceptions=10 excepted_endpoints=46 max_delays_ns=1.778
    SIGNOFF OPEN rjd_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

From its reports: setup +15.7 ps at SS, +134.3 ps at TT, +178.7 ps at FF in
the functional mode; hold +2.4 ps at FF, +5.5 ps at TT and +10.6 ps at SS
in both modes; port skew 31.0 ps at SS and 41.2 ps at FF
(``g_wr_port[3].u_wr_port.spare[76]_reg``), 0 of 2,549 port registers over
44.45 ps; worst slew 298.3 ps (``_35367_/B1``); IR drop 1.51% VDD and
1.50% VSS; power 131.8 mW, of which the banks 91.9 mW; 51,912 cells placed
at the top, 152,891 across the levels. Every one of the M4.W.3 markers in
the window reports (1,078 entries in the 231 windows) lies over an SRAM, as
on the first run. ``signoff/pending`` says so now.

Checks on the same database
---------------------------

- ``make THREADS=4 flat-timing FLAT_CORNERS="SS FF"``: 38 passed, 4 failed,
  the four the slew check in each session (1,228 pins inside the banks at
  SS, worst 654.1 ps; 567 at FF, worst 609.0 ps), as on the eleventh pass's
  database; capacitance met::

      corner mode   setup WNS   setup TNS  hold WNS    hold TNS bnd setup  bnd hold   slew   bank0   bank1   bank2   bank3   bank4   bank5   bank6   bank7 axi_clk
      SS     func        11.9         0.0      10.6         0.0      89.5      32.1   1228     0.5    -1.1    -4.7    -5.4    -0.1    -2.2    -5.2    -5.8     2.1
      SS     shift     1576.9         0.0      10.6         0.0    4463.2      32.1   1228     0.5    -1.1    -4.7    -5.4    -0.1    -2.2    -5.2    -5.8     2.1
      FF     func       178.7         0.0       2.4         0.0     389.5      28.4    567     6.7    10.9    12.1    11.5     6.1     9.9    11.6    11.2    12.0
      FF     shift     2852.5         0.0       2.4         0.0    4573.3      28.4    567     6.7    10.9    12.1    11.5     6.1     9.9    11.6    11.2    12.0

- ``make LEVEL=rjd_top THREADS=4 checks``: scan shift 5 of 5 chains (7,542,
  7,550, 7,542, 7,551 and 51 flops), four-state reset 21 of 21 outputs,
  targets 8 of 8 (274 SLVT of 51,912 cells, 0.5%; utilization 15.3%).
- ``make model``: protocol PASS, 12,735,456 states in 138 s; bank_cycle
  PASS, 286,277 states in 93 s (rumur installed from Debian for it on this
  machine).
- CI on a clean clone of f2c3729 (``CI=true HOME= bash .ci/run``): 9 passed,
  0 failed, 1,033 s; on a clean clone of f0bcdde, the records' commit: 9
  passed, 0 failed, 992 s.
- A make of the bank in the main build folder after the records ran its ECO
  again: the eleventh pass had copied the bank ECO's stamps from the scratch
  rebuild, so they were newer than the databases beside them, which that
  rebuild had shown equal byte for byte. Its ``eco_placed.odb`` came out
  equal again (sha256) before the ECO routing was stopped; the files' times
  were then set in stage order, and make runs nothing at either level.


What was not done
-----------------

- Flat slew into the banks is not mended: the landed top still has 1,228
  pins of the banks' first cells over their limit at SS. The repair belongs
  in the ECO stage, ahead of its reroute (``flow/rjd_top/eco.tcl`` with
  ``flow/rjd_top/slew_nets.tcl``), with the slew ECO after it finding only
  what that reroute moves; with two detailed routes of two hours or more
  each here, it did not fit. The bank's views should also carry its input
  slew budget, which changes the top's floorplan inputs and rebuilds the top.
- The header of ``flow/rjd_top/slew_nets.tcl`` says the banks' pins have
  their own limits in the bank's views, which is wrong; the file is an input
  of the ECO stage and was left unchanged so that the stage does not run
  again.
- ``flow/rjd_top/port_skew.tcl`` repeats the port register sets of
  ``flow/rjd_top/postroute.tcl`` (the duplicates tool lists them); sharing
  them changes the post-route stage's inputs.
- The trial database was not signed off; its build folder was a scratch
  folder outside the repository, and only the change
  (``flow/trials/slew_eco_bank_pins.patch``) and these figures are kept.
- One uninterrupted ``make signoff`` of the current flow from an empty
  folder has not been run.

