Eighth pass: one ``make signoff`` from an empty folder on a new machine
=======================================================================

Why the pass
------------

The top that signs off OPEN (runs/seventh-pass.rst) was built in steps: the
sixth pass's one ``make signoff`` run from an empty folder up to the top's
routing, then ``make LEVEL=rjd_top gds`` twice after the seventh pass's flow
changes, with the earlier stages kept by their content stamps. One
uninterrupted ``make signoff`` run with the committed flow had not been
made. The machine was replaced after the seventh pass, so no build folder was
left, and this pass starts that run from nothing.

The run
-------

A clean clone of commit b1ee110 in ``/tmp`` with its own empty build folder
(a link to a folder under ``/var/cache``) ran ``make signoff THREADS=8``
from 21:19:39 UTC on 12-23, alone on the machine (15 cores, 47 GiB).

The run was stopped by hand at 02:20:13 UTC, after 5 h 0 min (18,034 s),
in the slew ECO's full detailed route (in its second router pass, after a
first pass that left 16,219 violations), to keep the records of what it
had done; it had not failed. The bank reached
its views at 23:01:50 (1 h 42 min in), its sign-off and checks ended at
about 23:08, and the top's stages then ran from 23:08:50: routing done at
00:38:20, ECO routing at 01:42:08, post-route at 01:45:03.

Bank
----

Stage times (s): synthesis 7, floorplan 5, grid 11, placement 44, tree 41,
global route 102, detailed route 4,048, ECO extraction 10, ECO 80, ECO route
1,638, post-route 34, finish 47, GDS 5, abstract 2, views 17, 18 and 19:
6,128 s (1 h 42 min) to the bank's views, against 1 h 23 min on the sixth
pass's machine. The detailed route took 20% longer, the ECO route 32%.

The bank's sign-off inside make (``signoff run signoff/rjd_bank.toml -j 8``,
334 s)::

    SIGNOFF PASS rjd_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    figures: synth_cells=17313 die_area_um2=8042.6 core_area_um2=7659.7 cell_area_um2=2576.1
             wire_length_um=1.629e+05 power_mw=11.493 period_ns=0.889
             setup_slack_ns=0.008275 hold_slack_ns=0.003609 ...

and its checks passed (four chains of 675 and 676 flops shifted through,
reset outputs known, SLVT 21 of 18,405 cells, 1,314 of 1,314 SRAM landings
on their pins). These are the figures of the fifth pass's clone and the
sixth pass's clean run: setup +8.3 ps, hold +3.6 ps, 18,405 cells,
11.49 mW. The stage records (setup WNS, hold WNS at FF, area) equal those
of runs/README.rst at every stage.

Top
---

Stage times (s): synthesis 41, floorplan 9, grid 130, placement 131, tree
339, global route 1,197, detailed route 3,568, ECO extraction 22, ECO 215,
ECO route 3,592, post-route 172, post-route swaps 2; the slew ECO was
stopped in its detailed route after 35 minutes.

Stage records compared with the builds that gave the signed-off top (the
sixth pass's clean run up to routing, the seventh pass's two rebuilds
after it)::

    stage      this run                          earlier clean build
    tree       -100.2 ps, hold FF +4.8 ps        -100.2 ps
    grt        -98.6 / -19.3 ps, overflow 0      -98.6 / -19.3 ps
    route      -156.8 / +0.5 ps, 0 violations    -156.8 / +0.5 ps
    ECO        setup 14.1, then 1.1 ps; hold     the same (seventh pass, ECO trial 3)
               FF 4.5, then 5.0 ps; 376 cells
               changed, 748 nets to route again
    post-route setup -3.1 ps (the scan path      the same (seventh pass, second rebuild)
               into g_bank[0]); port skew
               search from late +49.6 / early
               -50.0 to late +39.7 / early
               -38.8 ps in 7 swaps;
               bank_clock_root to RVT (SS -28.5
               to -8.5 ps, FF +4.6 to +11.6 ps);
               37 hold-path buffers to RVT for
               46 endpoints under 4 ps
    slew ECO   194 nets within 50 ps, 449 cells     the same
               added or changed

The post-route stage's record also reads hold +1.7 ps at FF and 24 cells
swapped, and the slew ECO's estimate after its repair has no pin over
320 ps; the seventh pass did not record those figures for its second
rebuild.
The setup figure after the ECO is the flow's own timing, in which the scan
inputs into ``g_bank[0]`` are timed at the core clock; sign-off times them
only in the shift mode. The stage times of the top are within 10% of the
sixth and seventh passes' except global route (1,197 s against 874 s) and
the tree (339 s against 258 s).

What it shows
-------------

Every figure compared is the same as that of the builds that gave the top
signed off OPEN on the seventh pass, from the bank's sign-off to the
slew ECO's repair before its reroute. The stages after it (the slew ECO's
reroute and Vt pass, its swaps, finish and GDS, then sign-off, checks and
flat timing) ran in the seventh pass's second rebuild on the same stage
inputs, at the same thread count. As far as these figures can show, one
run of the flow from an empty folder builds the top whose sign-off is
recorded in runs/seventh-pass.rst. The databases themselves were not
compared, since the earlier build folder was on the replaced machine, and
the stages after the stop were not run here: that the reroute lands the
same way again is expected from the repeats above, not shown.

Not done on this pass:

- The run did not reach the top's sign-off, checks and flat timing, so no
  sign-off was made on this machine's top, and the tool: row (DRC M4.W.3)
  was not tried again on a new top GDS. The installed signoff is still
  version 1.6d, with which the row was last run (seventh pass).
- Wall time of the whole run: on this machine the bank took 1 h 49 min with
  its sign-off and checks, and the top's stages to the slew ECO 2 h 36 min;
  with the seventh pass's slew ECO, finish, GDS and sign-off times (about
  1 h 10 min for the slew ECO, 3 minutes for finish and GDS, 37 minutes for
  sign-off) and 9 minutes for the checks and flat timing, one run takes
  about 6 h 30 min here, against 5 h 7 min measured on the sixth pass's
  machine for the flow of that time. That is an estimate, not a
  measurement.

CI's test command (``.ci/run`` with an empty HOME in a clean clone of
b1ee110) passed on this machine beside the run: 8 passed, 0 failed, 666 s.
