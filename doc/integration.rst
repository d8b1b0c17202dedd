Integration notes for hawkfish-rjd
==================================

hawkfish-rjd is the receive job dispatcher and soft-symbol buffer of the
station's receive path. It sits between the header decoder, the four
equalizers, four demappers and four LDPC engines, and it lies across the
transmit path's 256-bit bus from the TX encoder to the IFFT block. These notes
say what the chip must provide to the block and what it must keep to. The
ports and registers are specified in *Interface of rjd_top*, and the design in
*Specification of hawkfish-rjd*.

The block is built to GDS at both levels. The bank partition is signed
off; the top is not done (see Open items at the end). The outline, pins and
figures below are those of the current build.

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

Each bank has its own clock tree, which takes 199.2 ps at SS and 121.1 ps
at FF on average from the bank's ``clk`` pin to its flops (the bank's clock
reports, written with its timing views). The top's tree takes that off each
bank's ``clk`` pin, clocking it early by that much, so that top and bank
registers at the bank ports see the same arrival. In flat timing of the
current top the mean arrival at the top's ``clk`` flops is 488.7 ps at SS
and 288.3 ps at FF from the ``clk`` pin (``runs/twelfth-pass.rst``), and
the partners' clocks are to be balanced against those figures.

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
them, and drops 0.43% (3.0 mV) on its workload. The sixteen SRAMs take about
52 mW, 3.2 mW each on the bank's workload. That figure rests on the SRAM's
typical-only Liberty and is an estimate (R10).

Slew at the bank pins
---------------------

The bank's Liberty views, written by OpenROAD's timing model writer, give
its input pins no slew limit, so a timing session that reads them, the
top's sign-off among them, judges no edge at a bank pin. The bank's first
cells behind its inputs have the kit's 320 ps limit, and the bank's own
wire to them adds a few ps. Any level that drives a bank must hold the
edge at each bank input within that limit less the bank's wire, and judge
it flat or against this note. The current top does not (Open items).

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

The bank partition is signed off: SIGNOFF PASS, 27 checks passed and none
pending (``runs/twelfth-pass.rst``). The top at the current RTL is
SIGNOFF OPEN: 28 checks pass, among them equiv,
rtl, slack (setup +15.7 ps at SS, hold +2.4 ps at FF), clocks (port skew
41.2 ps at FF against 44.45 ps), electrical, LVS and IR (1.51%); DRC is
open on rule M4.W.3 over the SRAMs inside the banks alone, pending as a tool
limit (``check-targets``' ``sram-landings`` stands in). The top at the
current RTL has been built once, in steps; a rebuild should be signed off
again rather than assumed to give these figures.

Flat timing of the top with its eight banks meets setup (+11.9 ps at SS),
hold (+2.4 ps at FF) and the bank clock residual (within 12.1 ps) in both
modes, and fails its slew check: 1,228 pins of the banks' first cells see an
edge over 320 ps at SS, up to 654.1 ps at ``g_bank[0].u_bank/hold4016/A``
behind ``wr_odd[2]``, whose net from one top buffer reaches four banks. The
top's flow left the nets into the banks out of its slew repair. The
requirements' flat sign-off is therefore not met. A repair of those nets in
the top's slew ECO alone was tried (``runs/twelfth-pass.rst``) and is not in
the flow; the next build should repair them before the top's ECO routing,
with the bank's input slew budget in the bank's views.

The top's netlist holds 17 RVT cells beside LVT and SLVT (three BUFx12f of
the clock tree, set by the post-route clock balance and port-skew search,
and 14 BUFx2 on hold paths), so an integrator's timing session needs the
kit's RVT Liberty too. equiv and rtl
pass: synthesis names the scoreboard's array flip-flops after their RTL
elements (``commit_count[16][0]_reg``, not the wide memory words that Yosys
makes of them), so the synthesized netlist in the hand-off, the final
netlist and the RTL carry the same register names.
