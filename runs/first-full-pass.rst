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

Top sign-off
------------

The first full run failed LVS on the GDS: KLayout had read the bank's
abstract by a relative path from the DEF's folder, found nothing, and placed
the four mirrored banks off their places (``gds/cells``). The finish hook
now gives the path in full, and the run was started again on the new GDS,
with the constant and unread ports listed under ``[[allow]]`` with their
reasons from the interface.

::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 8 pins over; worst _34603_/B1 0.3335 ns (at most 0.32)
    FAIL  slack        29 of 39 items passed
            fail setup/func/SS: -0.008735 ns, u_scoreboard.picked_index[1]_reg/QN to u_scoreboard.pair[27][10]_reg/D; 4 of 21929 endpoints miss
            fail hold/func/FF: -0.015035 ns, u_axil_regs.read_counter[21]_reg/QN to u_axil_regs.s_axi_rdata[21]_reg/D; 69 of 21926 endpoints miss
            fail removal/shift/SS: -0.092102 ns, axi_rst_n to u_axi_reset_sync.stages[0]_reg/RESETN; 4 of 4 endpoints miss
    PASS  crossings    4 of 4 items passed
    PASS  bench        16 of 16 items passed
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=latency: fails from seed1, seed2, seed3, ones: %Error: rjd_bank_wq.sv:192: Assertion failed in rjd_top_tb.dut.u_g_bank[6].u_bank.u_wq.no_overflow
    PASS  lvs          7 of 7 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.951 % (at most 2), 20.7 mV at place19104 (188.622, 91.26)
            fail drop/VSS: 40.436 % (at most 2), 283 mV at place16785 (332.181, 93.69)
    PASS  routing      6 of 6 items passed

Each failing item is in ``signoff/pending`` with its cause. In short:

- Hold and slew need buffers, and buffers need the top routed again. The
  Vt-swap ECO closed what it could without new wiring.
- The removal misses are the reset inputs in the shift mode, whose SDC times
  them against the propagated clock although they are held inactive during
  shift. The shift constraints must say so.
- The gate-level runs stop at time 0 on an assertion in the bank's RTL,
  before the first reset disables it. That is the first RTL change after
  freeze, and it changes no logic.
- The VSS drop is one row: the band's lowest row, whose VSS rail runs along
  the edge of the south banks' halo. All 920 pins over 2% lie in it, over
  the whole width of the die, so the rail is fed only from its far ends. The
  VDD drop is the spine where it meets the band, the densest logic, on M5
  straps at twice the bank's pitch.

Our own checks on the final netlists and database (``make LEVEL=rjd_top
checks``) all pass: the five chains shift a pattern through in exactly their
lengths (7,542, 7,550, 7,542, 7,551 and 50 flops), no control output is
unknown after reset in the four-state simulation (21 outputs), SLVT is 0.5%
of the cells, every plain channel is 9.936 um, every pin is on its edge and
the die is 2.000 to 1.

The rest of the run:

::

    FAIL  drc          3 of 5 items passed, 2250 s
            fail rule/M4.W.3: 1138 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (296.70, 85.30) in rjd_top and 1137 more; stock blocks have none
            fail rule/M6.W.2: 449 of 'Max. vertical width of M6 : 640nm' at (241.78, 90.77) in rjd_top and 448 more; stock blocks have none
    FAIL  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk: 0.1129 ns (at most 0.04445), u_txb_stage1.out_valid_reg/CLK at 0.5104, mean 0.3975; 2 of 2549 port registers over
            fail slew/func/TT: 180.86 ps (at most 60), u_wr_alloc.wr_valid[29]_reg/CLK; 1 of 8623 pins over
    OPEN  levels       0 of 1 items passed
            fail rjd_bank: build/signoff/rjd_bank/report.json says OPEN [open: listed at the block's level]
    PASS  goals        2 of 2 items passed
    SIGNOFF FAIL rjd_top (not signed off): 22 passed; failed: gatesim, ir, drc, slack, clocks, electrical; open: levels

=============================  ============================================
Figure                         Value
=============================  ============================================
Power on the workload (TT)     130.3 mW, of which the eight banks 91.9 mW
                               (their SRAMs an estimate) and the clock 9.7 mW
Static IR drop                 VDD 2.95%, VSS 40.4% (limit 2%)
Clock latency, skew            418 ps, 158 ps (the top's own registers)
Cells, all levels              152,906 (top 48,142 placed)
Wire length                    1,048 mm at the top
DRC                            1,587 markers of two classes beyond a stock
                               block's
=============================  ============================================

The two DRC classes were found in the last minutes of this pass and their
layouts were not read. The likely causes are named in ``signoff/pending``.
The whole top sign-off run took 2,250 s at 13 cores.
