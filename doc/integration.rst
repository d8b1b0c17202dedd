Integration notes for hawkfish-rjd
==================================

hawkfish-rjd is the receive job dispatcher and soft-symbol buffer of the
station's receive path. It sits between the header decoder, the four
equalizers, four demappers and four LDPC engines, and it lies across the
transmit path's 256-bit bus from the TX encoder to the IFFT block. These notes
say what the chip must provide to the block and what it must keep to. The
ports and registers are specified in *Interface of rjd_top*, and the design in
*Specification of hawkfish-rjd*.

The block is placed at full size at both levels, but it is not routed or
signed off yet. The outline and pins below are as built. The budgets are
those of the constraints, still to be confirmed by flat timing, and most of
the views listed at the end do not exist yet.

Clocks
------

The block takes two clocks on its north edge.

===========  =========  ===========================================================
Clock        Period     What the chip provides
===========  =========  ===========================================================
``clk``      889 ps     Core clock, 1.125 GHz
``axi_clk``  1,778 ps   ``clk`` divided by two outside the block, rising edges
                        aligned with ``clk``
===========  =========  ===========================================================

The paths between the two clocks are timed synchronously, with no exception,
so the alignment at our pins is part of the timing. Our constraints take the
rising edge of ``axi_clk`` at 30 to 55 ps after the matching edge of ``clk``,
which is the clock to output of the divider. The chip must deliver
``axi_clk`` inside that window at our pins, at both corners. A divider
outside it means our constraints and flat timing are redone. Inside the
block the ``axi_clk`` tree is built to the ``clk`` tree's insertion delay.

Each bank has its own clock tree, which takes about 245 ps at SS (140 ps at
FF) from the bank's ``clk`` pin to its flops (``make LEVEL=rjd_bank cts``).
The top's tree must take that
off each bank's ``clk`` pin, clocking it early by that much, so that top and
bank registers at the bank ports see the same arrival. The block's insertion
delay from its ``clk`` pin to its registers will therefore exceed 245 ps at
SS. In flat timing of the latest routed top the mean arrival at the top's
``clk`` flops is 481.8 ps at SS and 283.8 ps at FF from the ``clk`` pin
(``runs/second-pass.rst``), and the partners' clocks are to be balanced
against those figures.

In scan shift both clocks run at 100 MHz, with ``scan_en`` and ``test_mode``
high and both resets held high (inactive) for the whole shift, since a clear
during a shift would lose the chains' data; the shift constraints hold them so.
In functional operation ``scan_en`` and ``test_mode`` must be held low.

Resets
------

``rst_n`` must be the same reset as that of every ``clk``-side partner: the
header decoder and all twelve engines. ``axi_rst_n`` must be the same reset as
that of the AXI4-Lite master. Both are asserted asynchronously and released
through synchronizers inside the block. They need no minimum width beyond the
clear pulse of the synchronizer flops, about 40 ps at SS. Sharing the reset is
what keeps a stale job, write or credit from reaching the block after a reset,
because the block forgets its jobs and credit counts and the partners must
forget theirs at the same moment.

Going into either reset, only the readies and valids at the ports follow the
asynchronous fall. Every other register takes the reset at a clock edge, two
edges later, so a ``STATUS`` or counter read during a core reset never
returns a mixture of old and reset bits, and a PPDU that starts during an
AXI4-Lite reset runs with either the configuration from before the reset or
the reset values.

Counting the first rising edge of ``clk`` at which ``rst_n`` is high as edge
1, the core's readies rise at edge 21 and the first handshake is taken at edge
22 (one edge later when ``rst_n`` rises inside the synchronizer's window). With
``test_mode`` at 1 the synchronizers are bypassed, the readies rise at edge 19
and the first handshake is at edge 20. On the AXI4-Lite side a waiting
transfer is taken at ``axi_clk`` edge 6 after ``axi_rst_n`` rises, or at edge
4 with ``test_mode`` at 1. A partner that starts sending before that simply
waits. What each reset alone does is in *Interface of rjd_top*, section
"Clocks, resets and test".

Engines
-------

The engines must keep these rules. The block drops and counts a credit that
it does not expect, but it cannot see the other faults.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Engine
     - Rule
   * - Every engine
     - Returns exactly one credit for every descriptor, with the descriptor's
       class, engine, job and parity. Can hold as many descriptors as
       ``ENGINE_SLOTS`` gives its class.
   * - Equalizer
     - Writes only the words of its descriptor, tagged with the job id, and
       returns its credit after its last write handshake.
   * - Demap engine
     - Reads only the words of its descriptor. Samples each response exactly
       ``L`` = 10 cycles after its request handshake, where ``rsp_valid`` is
       high, and never stalls a response. Returns its credit after its last
       read response.
   * - LDPC engine
     - Takes its descriptor before its LLRs are complete and waits for them
       from the demappers. Returns its credit when it has finished.

An LDPC engine that refused its descriptor until its LLRs arrived would hold
the descriptor link, and with it every other engine's descriptors.

Port budgets
------------

The chip side of each interface may use this much of the cycle, at both
corners. The block's own side was planned against it.

========================================  ===========  ==================
Interface                                 Clock        Outside the block
========================================  ===========  ==================
Equalizer write and demap read ports      ``clk``      355 ps
Job descriptor and credit links           ``clk``      400 ps
Signal-field input                        ``clk``      444 ps
Through bus, in and out                   ``clk``      489 ps
AXI4-Lite                                 ``axi_clk``  889 ps
========================================  ===========  ==================

The through bus passes two pipeline stages inside the block, so a beat on
``txb_in`` leaves on ``txb_out`` exactly two cycles later. With 489 ps used
outside at each end, 373 ps are left inside from the west pins to the first
stage and from the second stage to the east pins. The stages sit in the band
over the channel between banks 0 and 1 and the channel between banks 2 and 3,
88 to 98 um in from the west and east edges. They have no reset and run
through either reset of the block.

Pins and layers
---------------

===========  ===============================================================
Edge         Ports
===========  ===============================================================
North        Signal field, job and credit links, AXI4-Lite, clocks, resets,
             scan and test (266 pins on M5 and M7, in 17.3 um centred)
South        Equalizer write and demap read ports (1,220 pins on M5 and M7,
             one every 0.064 um, in 80.3 um centred)
West         ``txb_in_valid``, ``txb_in_data`` (257 pins on M4 and M6,
             centred on the band between the bank rows)
East         ``txb_out_valid``, ``txb_out_data`` (257 pins on M4 and M6,
             centred on the band)
===========  ===============================================================

The bank partitions route on M1 to M5, and the top's signals on M2 to M7.
M8 and M9 carry the top's power mesh. No chip wiring crosses the block. The
through bus, the one transmit-path connection across our area, passes through
the block's own pins and stages.

The outline is 479.520 by 239.760 um (114,970 um2, 2.00:1) and is fixed at
RTL freeze.

Power
-----

The block has one supply pair. Its 3% static IR limit is shared, 1% inside
each bank and 2% at the top. The drop from the package to the bumps is the
chip's. The top is analysed fed at this assumed bump array, which the
chip must match or improve on:

- Bumps on M9, each rail on its own array at a 50 um pitch in both
  directions, so each rail's bumps are 50 um apart.
- The two arrays interleaved, so that no point of the die is more than about
  35 um from a bump of either rail.
- About 10 by 5 bumps of each rail over the outline.

The block's supply pins are its M9 straps, 1.6 um wide with one VDD and VSS
pair every 10.8 um across the die. Sign-off feeds the top at exactly this
array: each bump is a 16 um pad, which feeds every strap of its rail that
passes under it at points 4 um apart. That gives 50 VDD and 45 VSS bumps (375
and 299 feed points), generated from the power grid by
``scripts/bump_sources.py`` into the ``[power]`` table of the top's sign-off
configuration. With sparser bumps the top's 2% must be analysed again. The
bank is analysed fed over its 16 M5 supply pins, as the top's mesh lands on
them, and drops 0.36% (2.5 mV) on its workload. The sixteen SRAMs take about
52 mW, 3.2 mW each on the bank's workload. That figure rests on the SRAM's
typical-only Liberty and is an estimate (R10).

Hand-off views
--------------

``make handoff`` builds these views from the routed databases and gathers
them in ``build/handoff``, with a checksum list. Each Liberty view of the bank
is written in a session with that corner alone, from the bank's constraints
without their driving cell, so that the views carry the bank's own
clock-to-output at each corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - Top GDS
     - The routed ``rjd_top`` with its eight banks
   * - Bank abstract
     - LEF of ``rjd_bank``, pins and blockages on M1 to M5
   * - Bank timing model
     - Liberty of ``rjd_bank`` at SS, FF and typical
   * - Netlists
     - Synthesized and final netlists of both levels
   * - Parasitics
     - SPEF of both levels at SS and FF
   * - Constraints
     - SDC of both levels for the ``func`` and ``shift`` modes
   * - Partition budgets
     - The bank's port budgets, part of its SDC
   * - Reports
     - Flat timing across both levels and static IR drop, with SRAM-based
       figures marked as estimates

Open items
----------

The block is not signed off. The bank partition is signed off (SIGNOFF
PASS, ``runs/third-pass.rst``, and again from an empty build folder in
``runs/fourth-pass.rst`` and ``runs/sixth-pass.rst``). The top's RTL has
changed since its last sign-off (the reset assertion and the ``STATUS`` job
count, ``runs/ninth-pass.rst``). The top at the current RTL has been built
to GDS with no router violation (``runs/tenth-pass.rst``,
``runs/eleventh-pass.rst``), but its full sign-off has not been run. The
signed-off layout described next is that of the RTL before the change. The top as ``make`` built it from a clean checkout is described
in ``runs/seventh-pass.rst``. Its sign-off run (sign-off of the second rebuild) is SIGNOFF OPEN: 27 checks
pass, among them slack (setup +4.1 ps at SS, hold +2.4 ps at FF, both
modes), electrical, clocks (port skew 39.6 ps at SS), routing and LVS, and
one item is open:

- DRC rule M4.W.3 over the SRAMs inside the banks, pending as a tool limit
  (``check-targets``' ``sram-landings`` stands in).

That top was built in a clean clone by make in steps (the sixth pass's
``make signoff`` run to routing, then ``make LEVEL=rjd_top gds`` from the
ECO on, after the flow changes); one uninterrupted ``make signoff`` run
with the current flow has not been made. Its slacks are thin (setup
+4.1 ps, hold +2.4 ps): the top's ECO, post-route and slew ECO stages
depend on the routing they get, and an integrator who rebuilds should
expect to run sign-off on the result rather than assume these figures.

equiv and rtl pass: synthesis names 201 flip-flops of the scoreboard's
``limit``, ``commit_count`` and ``request_engine`` arrays after their RTL
elements (``commit_count[16][0]_reg``, not the wide memory words that Yosys
makes of them), so the synthesized netlist in the hand-off, the final
netlist and the RTL carry the same register names.

Flat timing on that top meets setup and hold in both modes (setup
+4.1 ps at SS, hold +2.4 ps at FF), with the bank clock residual within its
20 ps (largest -10.7 ps at SS, +11.9 ps at FF). It reads the top SDC
as the top's sign-off does: the port budgets count from the top's own
registers, and in the shift mode the clock gates pass the clock. The bank
branch's root buffer and the clock-tree roots of two read ports' slot 3 are
RVT, set by the post-route clock balance and port-skew search; the top's
netlist holds 40 RVT cells in all (those three BUFx12f and 37 BUFx2 on hold
paths), so an integrator's timing session needs the kit's RVT Liberty
besides LVT and SLVT.
