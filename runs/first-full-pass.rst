First full pass: top post-route ECO, sign-off and flat timing
=============================================================

Runs: ``make LEVEL=rjd_top postroute finish gds`` (8 threads) on the routed
top of ``top-route.rst``, then ``signoff run signoff/rjd_top.toml -j 11
--record``, ``make flat-timing`` (``scripts/flat_timing.sh SS FF``) and
``make LEVEL=rjd_top checks``. The bank is the one signed off in
``bank-route-signoff.rst``.

Post-route ECO at the top
-------------------------

The top's own extraction showed hold misses that the global-route estimate
had not: 69 endpoints at FF, most of them the AXI4-Lite read-data registers
and the write ports' spare registers, by up to 16 ps. The ECO stage swapped
76 cells to SLVT: 42 drivers of slow nets and 34 clock leaves. A leaf stays
SLVT only where its register's hold improves and neither worst slack gets
worse. The two ``axi_clk`` leaves made hold worse elsewhere and stayed as
they were.

::

    route      8060 s  setup WNS -118.7 TNS -195.5 ps  hold WNS FF  -1.9 ps
    postroute   150 s  setup WNS   -8.7 TNS  -26.7 ps  hold WNS FF -15.0 ps  cells swapped 76

The route figure is on global-route parasitics, the post-route one on the
extraction. A repair by buffers needs the top routed again, which took
1 h 53 min here, and is the next step.

Flat timing
-----------

``scripts/flat_timing.sh`` reads both final netlists, the top's SPEF and the
bank's SPEF once for each of the eight copies by its instance path, with the
top's SDC of each mode, one sta session a corner and mode (275 s for the
four). Every copy linked (18,357 cells each) and every SPEF was read without
a warning.

======  =====  ==========  ==========  =============  ============  ===========
Corner  Mode   Setup WNS   Hold WNS    Boundary       Boundary      Bank clock
                                       setup WNS      hold WNS      residual
======  =====  ==========  ==========  =============  ============  ===========
SS      func   -90.8 ps    +8.7 ps     -90.8 ps       +93.8 ps      +32.6..+47.5
SS      shift  +4,218 ps   -92.1 ps    +8,985 ps      +93.8 ps      +17.1..+32.2
FF      func   +14.3 ps    -15.0 ps    +14.3 ps       +26.0 ps      +33.8..+47.5
FF      shift  +4,527 ps   -65.5 ps    +9,436 ps      +26.0 ps      +28.5..+42.0
======  =====  ==========  ==========  =============  ============  ===========

- The functional setup miss is ``scan_in[3]`` into a scan input inside bank
  0. Sign-off makes the paths into the banks' ``scan_in`` pins false in the
  functional mode (``constraints/rjd_top_func_scan.sdc``), but it names the
  banks' pins as a macro's, and in the flat netlist they are hierarchical
  pins, which a ``-to`` cannot name. The flat script reads only the mode's
  main SDC, so the path is timed here. Register to register across the bank
  boundary, setup has 93.8 ps to spare out of the banks and 104.6 ps into
  them at SS.
- The functional hold misses at FF are the top's own AXI4-Lite read-data
  registers, as at sign-off below.
- The shift-mode hold misses are ``axi_rst_n`` and ``rst_n`` at the reset
  synchronizers, as at sign-off below.
- The bank clock arrives 33 to 47 ps after the top's flops, against the
  planned 20 ps. At the clock-tree stage the same measurement read -8.9 to
  +8.3 ps on placement parasitics. The branch's routed M5 and M6 wires are
  slower than their estimate, and the 34 clock leaves that the ECO made SLVT
  bring the top's own flops earlier. The inner banks (1, 2, 5, 6) are about
  10 ps later than the outer ones. The flat boundary slack shows that no
  interface path fails on it, but the plan is missed. Making the nine branch
  buffers SLVT or taking out one of the delays ahead of the register tree
  would recover most of it without new wiring, and is not done.
- ``axi_clk`` is 27 to 30 ps later than ``clk`` at the registers, counting
  the late end of its source latency window.
