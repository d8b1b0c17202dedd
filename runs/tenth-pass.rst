Tenth pass: the top at the current RTL routed, and a top ECO that routes only its changes
=========================================================================================

Why the pass
------------

The ninth pass changed the top's RTL (the reset assertion and the
``STATUS`` job count, runs/ninth-pass.rst) and took the top at that RTL to
global route only. Every top layout, sign-off and flat-timing figure still
belongs to the RTL before the change. This pass continues the same build
folder on the same machine, about 2.2 times slower per stage than the
eighth pass's, with the bank's final views and the top's databases up to
global route kept from the ninth pass.

On this machine one detailed route of the top takes over two hours, and the
top's flow had three of them: the routing stage, the ECO's routing, which
took every wire off and routed the whole top again from a database read back
as DEF, and the slew ECO, which routed every net again as well. That is
more than the time a pass has.

Flow changes
------------

Commit fdb5823:

- The ECO's routing reads its own database. The DEF re-read served a top
  placed and routed on the bank's early abstract (third pass), whose
  obstructions differ from the final abstract's. The top is now built on
  the bank's final views from its floorplan on (the floorplan's stamp holds
  the bank's LEF), so the database's abstract is the current one. The
  database keeps its guides, and the detailed router routes the nets whose
  wires the ECO took off and keeps every other wire, as on the bank.
- The ECO hook repairs each signal net with a pin within 50 ps of the slew
  limit on the routing stage's extraction, the same way as the slew ECO
  (procedures now shared in ``flow/rjd_top/slew_nets.tcl``), so that these
  changes are routed in the ECO's routing and not in a later route.
- The slew ECO routes only the nets on the cells it changes.
- The retired hooks (``eco_route_input.tcl``, ``eco_def.tcl``,
  ``eco_route.tcl``) are kept under ``flow/retired/rjd_top``, outside the
  build and CI; they run at commit 88deec2.

Commit 2d7ac43 rewrites two comments of the shared ECO scripts that still
described the top's DEF re-read and full reroute; it changes the bank's ECO
stamps, so the next make of the bank runs its ECO and later stages again.

Incremental routes of this top failed before. On the third pass, with the
top placed on the bank's early abstract, the ECO's incremental route stopped
twice in the router's third pass, the first that rips up wired nets, with
DRT-1231 (no access point) on pins of nets that the ECO had not touched
(runs/third-pass.rst). On the fifth and sixth passes, trials of an
incremental slew ECO on the post-route database, which descended from the
ECO routing's DEF read-back, left 414 and 228 markers on nets they had not
touched (runs/fifth-pass.rst, runs/sixth-pass.rst). Their causes were not
found. This pass's run is the first incremental route of a top that was
placed on the final abstract and never read back from DEF; whether the
failures repeat is what it shows.

The run
-------

``make LEVEL=rjd_top THREADS=8 route`` from 14:56 UTC on 12-24, alone on
the machine, on the ninth pass's global-routed top (commit 88deec2 for the
route stage's inputs). The stage took 9,867 s: the hook's hold repair
(429 endpoints, 915 hold buffers) and slew repair, then the detailed route,
2 h 18 min at a peak of 30.4 GB, with no violation after eight passes::

    pass          0       1      2     3    4    5    6    7
    violations    15,931  2,159  1,434 59   5    4    4    0
    minutes       49.6    53.3   22.6  10.8 0.9  0.2  0.1  1.1

    route      9855 s  setup WNS  -193.0 TNS    -386.8 ps  hold WNS FF   -1.8 ps  cell area  7116.0 um2  utilization 15.1 %  DRC violations 0

The route record is on global-route parasitics, and its setup figure is the
scan inputs into ``g_bank[0]``, which the flow times at the core clock and
sign-off times only in the shift mode.

``make LEVEL=rjd_top THREADS=8 gds`` then ran the ECO at commit 2d7ac43
(extraction 40 s, repair 539 s), on the routing stage's extraction
(``build/rjd_top/reports/eco_summary.txt``)::

    before  setup SS   -41.6 ps  hold SS    3.1  TT   -2.1  FF   -7.6 ps  hold<0 FF 15  TT 1  slew pins 59
    setup   setup SS    17.0 ps  hold SS    3.1  TT   -9.6  FF  -18.8 ps  hold<0 FF 28  TT 4  slew pins 59
    near    setup SS    17.0 ps  hold SS    3.1  TT   -9.6  FF  -18.8 ps  hold<0 FF 28  TT 4  slew pins 0
    hold    setup SS    17.0 ps  hold SS   14.1  TT    8.2  FF    5.0 ps  hold<0 FF 0   TT 0  slew pins 0
    rehold  setup SS    17.0 ps  hold SS   14.1  TT    8.2  FF    5.0 ps  hold<0 FF 0   TT 0  slew pins 0

The clock balance put a buffer ahead of three bank branches (west column 1:
SS -29.3 to -9.5 ps, FF -6.5 to +6.0 ps; east columns 1 and 2: SS -19.4 and
-20.0 to -2.7 and -2.9 ps, FF +15.9 and +15.6 ps) and at the axi_clk root
(SS -17.1 to -0.7 ps, FF +0.4 to +11.6 ps). The new near-limit step
repaired 169 signal nets within 50 ps of the slew limit. In all 706 cells
were added, resized or moved (606 added, 100 resized or moved), and 1,195 nets lost
their wires (589 of them had wires). These figures are estimates on the
changed nets; the post-route stage times the routed result.

The incremental ECO route
-------------------------

The ECO's routing, the first incremental route of this top since the third
pass, stopped 20 minutes in, in the router's first pass (1,669 violations at
30%), with::

    [ERROR DRT-1231] Pin u_rd_return.g_port\[2\].data\[47\]_reg/SE does not have access point

The pin's net (``net19772``, a scan-enable branch) was not changed by the
ECO, and pin access had found access points for every pin
(``#stdCellPinNoAp = 0``), as on the third pass. So neither the early
abstract nor the DEF read-back caused that failure.

Commits 52418e8 and 02fbfa9 tried the remedy of adding the stopped pin's
net to the nets routed again and running the stage again (a wrapper,
``flow/rjd_top/eco_route_retry.sh``, and a hook that takes the listed nets'
wires off). Its first make run repeated the stop on the same pin at the
same point, so the stop is repeatable at 8 threads; the second attempt
failed at once on the instance name, which the database keeps with its
escapes (fixed in 02fbfa9). Running the make stage again would have repeated
the first attempt's 20 minutes, so the second attempt was run by hand in a
scratch clone at 02fbfa9, on this build's ``eco_placed.odb``, with the pin
listed (``openroad ... flow/eco_route.tcl``, 8 threads, from 19:07)::

    eco_route: net19772 on u_rd_return.g_port\[2\].data\[47\]_reg/SE loses its wires
    pass 0   7,020 violations   33.7 min   (1,670 at 30%, past the first stop)
    pass 1     511 violations   29.9 min
    pass 2   [ERROR DRT-1231] Pin g_rd_port\[1\].u_rd_port.issue_wait\[0\]\[3\]_reg/D does not have access point

The second stop came in the router's third pass, the first that rips up
wired nets around the violations, on a D pin of a cell that the ECO had not
changed (it is not in ``build/rjd_top/reports/eco_changes.txt``), again with
no pin short of access points at pin access. Each stop costs a run from the
start, and the first pass alone left 7,020 violations (622 on the bank's
incremental ECO). The remedy did not converge within the time left, and the
trial's database was not kept.

The flow after this pass
------------------------

Commit cacc6d6 puts the full reroute back: the ECO's routing and the slew
ECO take every wire off and route the whole top again from its guides, on
the ECO's own database (no DEF read-back, as the slew ECO already did), the
way that has routed this top with no violation on every pass. The retry
wrapper and the incremental hook are kept under ``flow/retired/rjd_top``;
they run at commit 02fbfa9. The ECO hook keeps its repair of the nets within
50 ps of the slew limit, which ran in this pass's ECO stage. Its comment
changed in that commit, so the next make runs the ECO's repair again
(about 9 minutes here) before its routing.

The ECO stage's procedures for the slew violators in ``flow/eco.tcl`` and
``flow/rjd_top/slew_nets.tcl`` share seven lines (the duplicates tool
lists the pair); they were shared with ``flow/rjd_top/slew_eco.tcl`` before,
and the bank's copy differs in leaving the banks' pins in.

What was not done
-----------------

- The top at the current RTL has no ECO routing, post-route stage, slew ECO,
  finish or GDS, so no sign-off, flat timing or ``make LEVEL=rjd_top
  checks`` of it. The README's top sign-off, flat-timing and check figures
  remain those of the RTL before the change (seventh pass).
- On this machine the rest of the top's flow is estimated, from this pass's
  and the eighth pass's stage times, at about 2 h 20 min for the ECO's
  reroute, 10 minutes for the post-route stage, up to 2 h 30 min for the
  slew ECO if any net lies within 50 ps of the slew limit, and 1 h 30 min
  for sign-off: more than one pass's landing window when the slew ECO runs.
  These are estimates, not measurements.
- DRC M4.W.3 stays a ``tool:`` row; signoff is still 1.6d and no new top GDS
  exists.
