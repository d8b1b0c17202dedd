Eleventh pass: the top at the current RTL through its ECO routing and slew ECO
===============================================================================

Why the pass
------------

The top at the current RTL (the reset assertion and the ``STATUS`` job
count, runs/ninth-pass.rst) was routed with no violation on the tenth pass,
and its ECO's repair had run; its incremental ECO route failed, and the flow
went back to routing every net again from the guides (runs/tenth-pass.rst).
This pass runs the rest of the top's flow on the same machine and build
folder (Xeon at 2.0 GHz, 15 cores, 47 GB, about 2.2 times slower per stage
than the eighth pass's machine), with the bank's final views and the top's
databases up to ``route.odb`` kept from the tenth pass.

Sign-off's tool notes (``signoff help closing``, 1.6d) now say to write a
partition's timing view for each corner in a run of its own. The flow
already does: ``flow/timing_view.tcl`` (the bank's final views) and
``flow/rjd_top/bank_view.tcl`` (its early views) load one corner, and make
runs them once a corner. Nothing changed.

Documents
---------

Commit 4a0ab75 rewrites four sentences that described the core reset's
timing before the top's units took their reset from ``unit_srst_n_q``: the
interface's paragraph below the register table (``STATUS`` and the counters
take their reset values at the second ``clk`` edge after the first one that
sees ``rst_n`` low and count until then), the integration notes' resets
paragraph, the specification's resets section, and one comment in
``rtl/rjd_reset_ctrl.sv``. The comment is in a file that the top's
synthesis reads, so its stamp changes. ``make LEVEL=rjd_top synth`` from
that tree in a scratch clone (71 s) gave a ``synth.v`` equal byte for byte
(``cmp``) to the build's, so no later stage's stamp changes.

The bank's ECO, rebuilt
-----------------------

The tenth pass's comment edits in the shared ECO scripts (commit 2d7ac43)
changed the bank's ECO stamps. ``make LEVEL=rjd_bank THREADS=8 views`` ran
at commit 4a0ab75 in a scratch clone, on a copy of the bank's build folder,
beside the top's ECO routing (at nice 10), from 21:56 UTC: extraction 23 s,
repair 117 s, ECO routing 3,929 s (0 violations, peak 9.7 GB). Its
``eco.odb`` is equal byte for byte to the one the bank's sign-off used, so
make ran no later bank stage: ``postroute.odb``, ``final.odb``,
``final.gds``, ``final.def``, ``final.v``, ``final.spef``, the LEF and the
three Liberty views all compare equal. Its record line differs only in the
run time (3,921 s against 3,713 s)::

    eco        3921 s  setup WNS     8.4 TNS       0.0 ps  hold WNS FF    5.1 ps  cell area  2576.1 um2  utilization 58.0 %  cells changed 50  DRC violations 0

The two new stamps, logs and record were copied into the main build
folder, whose bank outputs are the same files, so the next make of the bank
there runs nothing.

The top's ECO
-------------

``make LEVEL=rjd_top THREADS=8 gds`` from 21:51 UTC on 12-24 (commit
d0db87d for every flow input; the top's synthesis stamp was taken before
4a0ab75). The ECO's repair ran again, as its hook's comment had changed,
and gave the tenth pass's result line for line (extraction 53 s, repair
622 s)::

    eco: rehold  setup SS    17.0 ps  hold SS   14.1  TT    8.2  FF    5.0 ps  hold<0 SS 0  hold<0 FF 0  hold<0 TT 0  slew pins 0
    eco: 706 cells changed, 1195 nets to route again

The ECO routing took every wire off and routed the whole top again from its
guides, on the database itself: detailed route 2 h 19 min at a peak of
28.2 GB, no violation after eight passes (the first two beside the bank's
ECO routing)::

    pass          0       1      2      3    4    5    6    7
    violations    15,793  2,186  1,511  52   8    6    6    0
    minutes       38.9    55.6   24.9   11.8 1.2  0.5  6.1  0.1

    eco        8761 s  setup WNS   -21.9 TNS     -21.9 ps  hold WNS FF    0.7 ps  cell area  7202.2 um2  utilization 15.2 %  cells changed 706  DRC violations 0

The post-route stage (284 s) on the ECO's extraction swapped 5 cells::

    postroute   284 s  setup WNS   -18.5 TNS     -18.5 ps  hold WNS FF    2.4 ps  cell area  7202.2 um2  utilization 15.2 %  cells swapped 5

Its one setup miss is ``g_bank[0].u_bank/scan_in[3]``, a scan input that
the flow times at the core clock and sign-off times only in the shift mode,
as in the tenth pass's route record.

The slew ECO
------------

On the post-route extraction no pin was over the 320 ps limit, and 43
signal nets had a pin within 50 ps of it (``reports/slew_eco.txt``). The
ECO sized up each of their drivers (a BUFx2 to BUFx3 on most), after which
none was within 50 ps on its estimate, and routed every net again from the
guides::

    before   setup SS   -18.5 ps  hold FF    2.4 ps  hold SS   14.4 ps  pins over 320 ps 0  nets within 50 ps 43
    repaired setup SS   -18.5 ps  hold FF    2.4 ps  hold SS   14.4 ps  pins over 320 ps 0  nets within 50 ps 0

Its detailed route took 2 h 9 min at a peak of 30.1 GB, with no violation
after eight passes, and the stage 8,362 s::

    pass          0       1      2      3    4    5    6    7
    violations    16,065  2,300  1,506  71   6    5    5    0
    minutes       40.4    49.3   23.1   11.8 1.3  0.1  0.1  2.7

    routed   setup SS   -17.1 ps  hold FF    3.4 ps  hold SS   15.3 ps  pins over 320 ps 0  nets within 50 ps 19
    swapped  setup SS   -17.1 ps  hold FF    3.4 ps  hold SS   15.3 ps  pins over 320 ps 0  nets within 50 ps 19
    Vt swaps: 0

So the reroute left 19 signal nets within 50 ps of the limit again, none
over it, on the flow's extraction. The finish stage (251 s) and the GDS
(21 s) followed, at 02:59 UTC on 12-25::

    finish      251 s  setup WNS   -17.1 TNS     -17.1 ps  hold WNS FF    3.4 ps  cell area  7218.0 um2  utilization 15.3 %  parasitics extracted

The setup figure is again the scan input ``g_bank[0].u_bank/scan_in[3]``.
The flow's own slew report (``reports/slew_eco_routed.txt``) also lists
2,184 bank input pins over the session's lowered limit of 270 ps, up to
650.9 ps on ``g_bank[0].u_bank/wr_odd[2]``; the flow leaves the banks' pins
out of its repair, as they have their own limits in the bank's views. The
pass did not look into these figures further; sign-off's electrical check
and flat timing, which read the banks' insides, are where they are judged.

Checks on the final database
----------------------------

With the GDS written at 02:59 UTC and the landing window closing, only the
shorter checks were run, side by side:

- ``signoff run signoff/rjd_top.toml --only slack,electrical,clocks -j 6
  --out build/signoff-top-quick`` (its own folder; not ``--record``, as it
  is not a full sign-off)::

      PASS  electrical   13 of 13 items passed, 241 s
      PASS  slack        33 of 33 items passed, 242 s
      clocks       not finished when the pass landed; the run was stopped

  From its reports: setup +15.7 ps at SS, +131.8 ps at TT, +177.7 ps at FF
  in the functional mode (shift +4,348 ps at SS); hold +3.4 ps at FF,
  +7.7 ps at TT and +15.3 ps at SS in both modes; the worst slew 298.3 ps
  at SS against 320 (``_35367_/B1``).
- ``make THREADS=4 flat-timing FLAT_CORNERS="SS FF"``: 34 passed, 0 failed
  (``build/flat/summary.txt``)::

      corner mode   setup WNS   setup TNS  hold WNS    hold TNS bnd setup  bnd hold   bank0   bank1   bank2   bank3   bank4   bank5   bank6   bank7 axi_clk
      SS     func        11.9         0.0      15.3         0.0      83.7      32.1    -3.0    -4.5    -8.1    -8.8    -3.5    -5.6    -8.6    -9.2    -1.3
      SS     shift     1571.3         0.0      15.3         0.0    4457.6      32.1    -3.0    -4.5    -8.1    -8.8    -3.5    -5.6    -8.6    -9.2    -1.3
      FF     func       177.7         0.0       3.4         0.0     387.8      28.4     5.6     9.9    11.1    10.5     5.1     8.9    10.6    10.2    11.0
      FF     shift     2851.6         0.0       3.4         0.0    4572.4      28.4     5.6     9.9    11.1    10.5     5.1     8.9    10.6    10.2    11.0

- ``make LEVEL=rjd_top THREADS=4 checks`` on the final netlists and
  database: scan shift 5 of 5 chains (7,542, 7,550, 7,542, 7,551 and 51
  flops, each pattern out after exactly the chain's length), four-state
  reset 21 of 21 outputs, targets 8 of 8 (Vt mix 229 SLVT of 51,912 cells,
  0.4%; utilization 15.3%, 7,218.0 um2 of cells in 47,233.1 um2 beside the
  banks; plain channels 9.936 um; every pin on its edge; die 479.52 x
  239.76 um).

What was not done
-----------------

- The clocks check (port skew, clock slew) had not finished when the pass
  landed, and was stopped with the landing.
- The top's full sign-off (``signoff run signoff/rjd_top.toml -j 8
  --record``) was not run: at about 1 h 30 min on this machine, DRC the
  longest at about 80 minutes, it did not fit before the landing. So the
  top at the current RTL is not signed off, its equiv, rtl, LVS, DRC,
  routing, IR, power, crossings and gate-level checks have not run on it,
  and DRC M4.W.3 (the ``tool:`` row) was not tried again. Only the checks
  above ran, and their run is not a sign-off record.
- The slew ECO's reroute left 19 signal nets within 50 ps of the slew limit
  on the flow's extraction, none over it; sign-off's electrical check passed
  with the worst pin at 298.3 ps.
- The flow's own slew report lists 2,184 bank input pins over its lowered
  limit of 270 ps (up to 650.9 ps); the pass did not look into them.
