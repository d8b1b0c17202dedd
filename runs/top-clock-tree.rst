Top level, first clock-tree attempts
====================================

Runs: ``make LEVEL=rjd_top cts`` twice (18:56 and 19:38), after placement
with early bank views. Neither finished, so the top has no clock-tree
database, repaired timing, hold count or route yet.

The bank's early views (``make LEVEL=rjd_top bank-views-early``, one session
a corner from the bank's global-route database, no driving cell) give a mean
flop arrival behind an ideal ``clk`` pin of 204.9 ps at SS and 124.4 ps at
FF. The 245 ps of the bank's own clock-tree report includes its port's
driving cell. After the top's tree its flops sit at a mean of 465 ps at SS
and 276 ps at FF, so each bank ``clk`` pin must arrive near 260 ps at SS and
152 ps at FF.

A trial on a scratch copy fed the banks from a separate branch off the
``clk`` port. It ended 18 ps early at SS and 33 ps late at FF, because the
branch's long M5 wires do not scale with the corner as the buffered tree
does. The flow's hook instead taps, for each bank, the tree net whose arrival
fits best, through a buffer of its own. Measured on the scratch run, with the
top mean re-measured after the taps (517 ps SS, 309 ps FF):

=========  =====  =====  =====  =====  =====  =====  =====  =====
Bank       0      1      2      3      4      5      6      7
=========  =====  =====  =====  =====  =====  =====  =====  =====
SS (ps)    +15.1  -14.5  -3.2   +13.7  +14.1  -34.6  -38.7  +47.0
FF (ps)    +27.8  +5.7   +12.2  +26.7  +26.9  -19.8  -15.0  +42.8
=========  =====  =====  =====  =====  =====  =====  =====  =====

Against the planned residual of 20 ps or less this misses on banks 5, 6 and 7
and on four banks at FF. The outer banks lie about 200 um from the nearest
early tree net, and that wire alone costs 35 to 80 ps; banks that share a tap
slow each other. The next attempt is a branch with a repeater about every
50 um toward each row end, measured again after each change. ``axi_clk`` was
balanced against the ``clk`` mean taken before the taps and came out 56 ps
early at SS and 28 ps early at FF.

Both runs stopped with a Tcl error:

1. In ``flow/cts.tcl``, the search for a register-tree net to hang the SRAM
   clock pins on walked into the tree builder's dummy-load buffers, whose
   output has no net. The top's hook now gives those outputs a net.
2. In the top's hook, ``insert_buffer`` did not keep the given instance name,
   so the lookup by name found nothing. The hook now finds the new buffer as
   the driver of the load's net.

Both fixes are committed but have not been run yet.

Repeatered branch
=================

Run: ``make LEVEL=rjd_top cts`` (8 threads) on the top placed with the
routed bank's views, 432 to 449 s.

The hook now builds its own branch for the eight bank ``clk`` pins before the
register tree is built. A root buffer at the centre of the pins feeds a hub
on each side and a buffer for each column of banks, all BUFx12f and never
more than 75 um apart, with equal wire to every pin. BUFx4 stages took 55 to
80 ps each at SS, and a stage every 50 um only made the branch later (201
against 190 ps from the root to the pins). The branch is fed from the
``clk`` port net, because even the earliest tree net left the banks 52 ps
late at SS. The side that arrives early is then delayed one BUFx2 at a time
and measured again after each, until the residual changes sign.

The bank insertion delays come from the routed bank's own clock reports,
written with its views: 199.4 ps at SS and 121.4 ps at FF.

::

    cts: bank clock mean residual SS +59.1, FF +45.2 ps
    cts: bank clock mean residual, 3 delays on register_tree_side, SS -8.2, FF +7.7 ps
    cts: axi_clk mean less clk mean, 18 delays on register_tree_side, SS -18.3, FF +2.4 ps

=========  =====  =====  =====  =====  =====  =====  =====  =====
Bank       0      1      2      3      4      5      6      7
=========  =====  =====  =====  =====  =====  =====  =====  =====
SS (ps)    -7.6   -7.9   -8.5   -8.9   -7.6   -7.9   -8.5   -8.9
FF (ps)    +8.3   +8.0   +7.5   +7.2   +8.3   +8.0   +7.5   +7.2
=========  =====  =====  =====  =====  =====  =====  =====  =====

The top's ``clk`` flops arrive at a mean of 478.9 ps at SS and 278.8 ps at
FF. Every bank is within the planned 20 ps at both corners, and the banks
are within 1.3 ps of each other. ``axi_clk`` is balanced against the late
end of its source-latency window (55 ps), so its own tree is about 55 ps
shorter than ``clk``'s. Against the early end (30 ps) its registers are
about 25 ps earlier than the ``clk`` registers, which the SDC's window puts
in every crossing path. The 18 BUFx2 at its root add about 340 ps at SS that
``clk`` does not share, and about 17 ps of that is derate.

After the tree, setup at SS was -26.3 ps and hold at FF +4.0 ps, with 5,809
hold buffers, most of them on scan paths, which the flow times with
``scan_en`` free.
