Specification of hawkfish-rjd
=============================

hawkfish-rjd is the receive job dispatcher and soft-symbol buffer of a Wi-Fi 7
2x2 320 MHz station, built in ASAP7 for a 1.125 GHz core clock (889 ps). The
header decoder hands us the parsed U-SIG and EHT-SIG fields of a PPDU. We turn
each RU or multi-RU and stream into a job, and a scoreboard issues equalize,
demap and LDPC descriptors to the shared engines outside the block as each
symbol becomes ready. Between the equalizers and the demappers the block holds
the soft symbols in sixteen 256x128 SRAMs, an even and an odd one in each of
eight bank partitions, reached through a crossbar at the top.

The sizing case is a two-stream 320 MHz symbol of 7,840 soft symbols (1,960
words of four). The four equalizer write ports and four demap read ports each
move a word a cycle when addresses spread over the banks. A symbol is then
written while the previous one is read in about 500 of the symbol's 15,300
cycles.

The design has two levels, and the bank is hardened once and placed eight
times.

=============  ===================  ============  ===========================================
Level          Instances            Cells         Contents
=============  ===================  ============  ===========================================
``rjd_top``    1                    36,086        Port registers, crossbar (allocators and
                                    (17,000       return), parser, job table, scoreboard,
                                    estimated)    descriptor and credit links, registers,
                                                  through-bus stages
``rjd_bank``   8 (``u_bank`` in     17,315        Write queue, read pipeline, two
               ``g_bank[0]`` to     (22,000       ``fakeram_256x128`` SRAMs
               ``g_bank[7]``)       estimated)
=============  ===================  ============  ===========================================

The cell counts are those of synthesis with ``WQ_DEPTH`` at 14 (``make
LEVEL=rjd_bank synth``, ``make LEVEL=rjd_top synth``). The top came out at
about twice its estimate (35,757 cells at first synthesis) and the bank 21%
under its own. The run record *First synthesis and the write-queue depth* gives
the reasons, and the planned sizes are corrected to the synthesized ones.

What the partners see at the ports and registers, with each case in which
requests meet on one resource, is in *Interface of rjd_top*. This document
covers how the block does it, how it is placed and clocked, and how it is
verified and signed off.

Function
--------

From signal field to jobs
~~~~~~~~~~~~~~~~~~~~~~~~~

``rjd_sig_rx`` takes the message words into a skid buffer, and
``rjd_parser`` reads them one a cycle. The header gives the number of RU
records, the number of data symbols (``n_sym``) and the puncturing bitmap.
Each record and stream becomes one job, and the three job classes
(equalize, demap, LDPC) of that RU and stream share its job-table entry. So
the 16 entries of ``rjd_job_table`` hold at most 16 RU-and-stream pairs, and a
message that needs more is rejected with code 5. The parser computes each
job's word count ``W`` and lays the ranges end to end, as described in
`Buffer addressing`_. It writes the table only after the whole message has
been checked, and a rejected message leaves no entry behind.

A message is parsed only when the job table is empty, that is when every job
of the previous PPDU has ended. We chose this over a finer rule because it
settles two hazards at once. A new PPDU can never write rows that a job of the
previous one still has to read, and a job id is never given out again while a
commit or a credit of its previous owner can still arrive. The cost is
small. The requirements already have the last symbol of a PPDU decoded within
one SIFS of its end, and the next PPDU's message only arrives after that
PPDU's preamble and signal fields.

Job table and scoreboard
~~~~~~~~~~~~~~~~~~~~~~~~

An entry holds the job's record fields (RU index, stream, MCS), its first word
``B``, its word count ``W``, the PPDU's ``n_sym``, and two lanes, one for each
parity. A lane holds the symbol it is working on, the number of words
committed for it, the demap credits still out and the count of LDPC
descriptors still out. Symbol ``s`` always uses lane ``s mod 2``.

``rjd_scoreboard`` walks each lane through the same steps, symbol by symbol:

1. Issue the four equalize descriptors of symbol ``s`` once ``s < n_sym`` and
   the lane is free.
2. Count the commits that the banks report for the job and parity. When the
   count reaches ``W``, issue the four demap descriptors.
3. When all four demap credits of the symbol are back, issue the four LDPC
   descriptors. Once they are out, the lane moves on to symbol ``s + 2``.
4. A job ends when both its lanes are past symbol ``n_sym - 1`` and all its
   equalize and LDPC credits are back.

The two lanes of a job run independently, and equalizing symbol ``s + 1``
overlaps the commits and demap of symbol ``s``. A pipelined round robin over
the 32 lanes picks at most one descriptor a cycle for ``rjd_job_tx``. It skips
the lane it picked in the cycle before, whose request was formed before that
pick, so a single lane issues at most every other cycle. ``rjd_credit_rx``
takes one credit a cycle.

Equalize descriptors leave in symbol order across the jobs of a PPDU. A
one-bit symbol cursor names the parity whose lanes may request them, and a flag
per job records that the job has sent its equalize descriptors for the cursor
symbol. The cursor turns when every job has. Without this order, job 0's
symbols 0 and 1 filled both slots of every equalizer ahead of job 1's symbol 0
in the sizing case, and the workload run measured 783 cycles for the symbol.
With it the run gives 513, against the limit of 520.

Note the last step. The lanes finish in either order. When the LDPC
credits of symbol ``n_sym - 1`` return, those of symbol ``n_sym - 2`` may
still be out on the other lane. The job therefore ends only when its
equalize and LDPC credit counts are both zero as well.

Descriptors and credits
~~~~~~~~~~~~~~~~~~~~~~~

Each symbol of a job gets four descriptors of each class, one for each engine
of the class, with word counts that differ by at most one. Splitting the work
four ways is what keeps all four write and all four read ports busy in the
sizing case, which has only two jobs. The field layout and the split formula
are in *Interface of rjd_top*, section "Job descriptor link".

Every descriptor comes back as exactly one credit, carrying its class,
engine, job and parity. The scoreboard keeps a slot counter per engine
(reloaded from ``ENGINE_SLOTS`` at core reset and at each PPDU start) and
counts commits and demap credits per job and parity. Because both carry the
parity, the commits of symbol ``s + 1`` can never be counted toward symbol
``s``, and a slow equalizer of one symbol cannot make the other symbol look
complete.

The LDPC descriptors of a symbol leave only after its demap credits are back.
An LDPC engine takes its descriptor before its LLRs are complete and waits for
them from the demappers. Issued any earlier, LDPC descriptors could fill an
engine's slots with symbols whose demap had not started, and with few slots
the engines could end up waiting on each other.

Ordering rules
~~~~~~~~~~~~~~

These rules are the ordering protocol of the block. The scoreboard keeps them,
and the outcome of each case at the ports is in *Interface of rjd_top*,
section "Requests that meet on one resource".

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Rule
     - How it is kept
   * - Read after write
     - The demap descriptors of a symbol are issued only when all ``W`` words
       of the job and parity are committed to the SRAMs.
   * - Write after read
     - The equalize descriptors of symbol ``s + 2`` are issued only after all
       four demap credits of symbol ``s`` are back and its LDPC descriptors
       are out, because both symbols use the same parity and rows.
   * - Job-id lifetime
     - An id is reused only after its last commit and its last credit. The
       job ends as in step 4 above, and ids are given out again only by the
       next message.
   * - PPDU succession
     - The next message is parsed only when the job table is empty.
   * - Read of a queued write
     - A read of a row whose write is accepted but still waiting in the bank
       queue returns the older or the newer content. This case is named here and is
       never created by the scoreboard, because of the read-after-write rule.
       An engine that reads outside its descriptor can see it.

The ordering rules are model-checked in Murphi, ahead of the scoreboard RTL,
with the message model ``protocol.m`` and the bank cycle model
``bank_cycle.m`` under ``model/``. The message model runs at the smallest size
at which requests collide: two jobs share two equalizers, two demappers and
one LDPC engine with one slot each, over three symbols. Successive PPDUs swap
the two jobs' word ranges, so that each row of the second PPDU had another
owner in the first. The model checks that live jobs own disjoint rows, that no
job id is reused while a write, commit or credit of it is in flight, that a
demap read returns the symbol of its descriptor, that no write reaches a row a
demap engine still has to read, that each PPDU finishes, and that no commit or
credit arrives where the scoreboard expects none. Two details of the rules
above follow the model: a lane is freed only once its LDPC descriptors are
out, and a job ends only when no equalize or LDPC credit of it is
outstanding. What each model leaves out is listed beside it.

Buffer addressing
-----------------

An engine address is 12 bits, the symbol parity and an 11-bit word. The bank
is ``word[2:0]`` and the row ``word[10:3]``. Consecutive words fall in
consecutive banks, and a port stepping through its range visits the banks in
turn. A parity holds 2,048 words (8 banks of 256 rows).

A job's word count is ``W = ceil(tones / 4)``, where the data tones leave out
punctured subchannels. Punctured subchannels therefore take no rows. The tone
count of each record and the rejection codes are in *Interface of rjd_top*,
section "Signal-field input". Ranges are laid end to end from word 0 in job
order, and a job uses the same range in both parities.

Take the sizing case first. One 4x996 RU over all sixteen subchannels, with
nothing punctured and two streams, has 4 x 980 = 3,920 data tones a stream.
That gives two jobs of 980 words: job 0 at words 0 to 979 and job 1 at 980 to
1,959, 1,960 of the 2,048 words of a parity. Each job splits into four
descriptors of 245 words:

=====  ======  ================  ============
Job    Engine  Words             Bank of base
=====  ======  ================  ============
0      0       0 to 244          0
0      1       245 to 489        5
0      2       490 to 734        2
0      3       735 to 979        7
1      0       980 to 1,224      4
1      1       1,225 to 1,469    1
1      2       1,470 to 1,714    6
1      3       1,715 to 1,959    3
=====  ======  ================  ============

The four engines of a class working on one job start in banks 0, 5, 2 and 7,
and as long as they step together, one word a cycle, they stay in four
different banks. In the steady state each bank sees half a write and half a
read a cycle, and a symbol moves in 490 cycles plus the pipeline.

Now puncture subchannel 5 (``punct`` = 0x0020) under the same RU. The 80 MHz
segment 1 keeps three of its four subchannels and adds 702 tones instead of
980. A stream then has 3,642 tones and ``W`` = 911 words. The jobs take words 0
to 910 and 911 to 1,821, and the split gives counts of 228, 228, 228 and 227.
No row is spent on the punctured subchannel.

Write path and credit loop
--------------------------

Each ``rjd_wr_port`` has a two-entry skid buffer with a registered ready.
``rjd_wr_alloc`` keeps one credit counter per bank, reset to ``WQ_DEPTH``,
which counts the free places of that bank's queue. A write is granted only
when its bank has a credit, and the credit is taken in the grant cycle. Writes
to one bank are granted in handshake order across all four ports, the lower
port first within a cycle. A port's head write therefore waits for every older
write to its bank in another port, and a lower port's older head can go in the
same cycle on the lower bus. The granted writes are broadcast to all eight
banks on four write buses (row, parity, job id and 128 data bits each, with one
valid per bank and bus), and the bank's queue keeps their order.

Each bank has one in-order queue, ``rjd_bank_wq``, that holds ``WQ_DEPTH``
writes. Its head register counts as one of them, so at 14 the queue has 13
entries and the head. The four buses are registered at the bank pins and
appended in bus order in the next cycle, up to four a cycle. The oldest entry
waits in a head register that drives the SRAM pins, and it is written into the
SRAM of its parity in any cycle in which that SRAM is not read. Reads have
absolute priority. An SRAM write raises ``wr_done`` for one cycle with the
entry's job id (``wr_done_job``) and parity (``wr_done_odd``), and the top
returns one credit to the bank's counter for each. Note that the bank port
list has grown by ``wr_done_odd`` against the first plan. At the bank pins a
write may be sent in any cycle in which the writes sent, less the ``wr_done``
pulses seen up to and including that cycle, stay within ``WQ_DEPTH``.

We considered draining the oldest entry of the other parity when the head's
SRAM is being read, and did not take it. The queue stays a plain circular
buffer, and the cost is that a read of the head's SRAM stalls the drain for
that cycle. In the sizing case the writes go to one parity and the reads to
the other and this never happens. It matters only when writes and reads
share a parity.

``WQ_DEPTH`` is 14. The plan allowed 8 to 14 and had it set at the first
synthesis to come nearest the bank's estimate, because it is the parameter
that moves the bank's size most. Every allowed depth left the bank below its
estimate (9,919 cells at 8, 15,102 at 12 and 17,315 at 14), so it is the
largest. A credit is out for seven cycles from grant to return (the write bus
register at the top, four cycles in the bank from its pins to ``wr_done`` at
its pins, and the way back to the counter). So 14 places let a bank drain one
write every cycle and keep about seven to spare for bursts of several ports on
one bank. At 8 the sustained rate may fall to about three writes a cycle, which
the workload run would show because ``symbol_cycles`` ends at the last commit.

Read path
---------

Every read response leaves its port exactly ``L`` cycles after its request
handshake, whatever the bank and whether or not it waited. The demap engines'
pipelines depend on that, and the farthest bank sets the stage count for all
of them. The planned pipeline, counted in clock edges from the handshake:

====  ===================================================  ========================
Edge  Stage                                                Placed
====  ===================================================  ========================
1     Port input register and bank grant                   South spine, at the pins
2     Request register                                     Centre
3     Bank input register                                  Bank pin edge
4     SRAM clocked                                         Bank
5     Bank output register, after the even/odd mux         Bank pin edge
6     8-to-4 return mux register                           Centre
7     Port output register                                 South spine, at the pins
8-10  Alignment, up to three cycles of arbitration wait    South spine
====  ===================================================  ========================

This gives ``L`` = 10 against the bound of 13 from request at the engine port
to data back at it, with three cycles kept in reserve. A stage is added only
where flat timing shows that the floorplan needs it, and it is then added for
all banks.

``rjd_rd_alloc`` makes one grant per bank per cycle, decided from the port
pins in the handshake cycle. Waiting reads win over new ones, the longest
waiting first, and ties go round robin. A port whose request loses keeps it as
its only waiting read and drops its ready until the read is granted. With four
ports, at most three reads can be ahead of any one, and no read waits more
than three cycles. The bank model in Murphi showed that plain round robin over
waiting and new requests keeps that bound too, because a waiting port cannot
request again and the pointer passes every granted port. We kept
waiting-first, longest-waiting-first all the same. The alignment stage at each
port output delays a response by three cycles less its wait, and all responses
leave at edge 10. The return mux in ``rjd_rd_return`` never sees two banks for
one port in one cycle, because each port has at most one grant a cycle and the
pipeline is fixed.

The SRAM read with the even/odd mux (edge 4 to 5) was planned as the bank's
critical path. The kit gives the SRAM's clock to output as 218 ps in a typical
view only, so we derate it by 10% to 240 ps, which leaves 889 - 27 - 240 = 622
ps for the mux, the wire from the read pins and the register's setup. The
SRAMs' read-data pins are kept near the bank pin edge for this reason. As
placed, the path has 553 ps of slack, and the bank's worst paths run instead
from the write queue's bus valid registers through the slot arithmetic into
the queue entries and their clock-gate enables (see `Results so far`_).

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each goes through
a two-flop ``rjd_reset_sync`` of its own domain. These four flops are the only
ones with an asynchronous clear, since no ASAP7 scan flop has one, and they are
kept out of the scan chains. All other flops have a synchronous reset or none.
In ``test_mode`` the synchronizers and the bank's ``srst_n`` register are
bypassed so that scan patterns control the resets.

What each reset alone does, seen from the ports, is in *Interface of
rjd_top*, section "Clocks, resets and test". Inside, the core reset is
released in this order, counting the first rising edge of ``clk`` at which
``rst_n`` is high as edge 1:

====  ========================================================================
Edge  Event
====  ========================================================================
2     The synchronizer output rises
18    ``RESET_HOLD`` (16 cycles) has run out, and the hold register raises
      ``core_rst_n``
19    ``bank_srst_n``, the banks' ``srst_n``, rises
20    ``unit_srst_n_q`` rises and the top's units leave reset. Each bank's own
      ``srst_n`` register rises at the same edge, and the bank logic leaves
      reset with them
21    The registered readies rise
22    The first handshake is taken
====  ========================================================================

One more cycle is added when ``rst_n`` rises inside the synchronizer's
window. With ``test_mode`` at 1 the synchronizer is bypassed and every step
comes two edges earlier, so the readies rise at edge 19 and the first
handshake is taken at edge 20. The bank's ``srst_n`` register is bypassed as
well, so in test mode the banks leave reset one edge ahead of the top's units.

A bank acts on ``srst_n`` one edge after it sees it, because it registers
``srst_n`` at its pins like its other ports. The top therefore registers
``core_rst_n`` twice (``bank_srst_n``, then ``unit_srst_n_q``), so that its
units leave reset in the same edge as the banks' own registered reset. A bank
takes accesses from the second edge at which ``srst_n`` is high.

The synchronizer clears its flops as soon as ``rst_n`` falls, so its output
falls at a time unrelated to ``clk``. A register whose synchronous reset
followed that fall directly could take the reset in some bits and not in
others at the first edge, and the AXI4-Lite side, which keeps running, would
read the mixture in ``STATUS`` or a counter. We therefore let the fall reach
only single-bit registers at once: the port readies and valids
(``port_srst_n``, that is ``unit_srst_n_q`` and ``core_rst_n``), so that they
are low from the first edge that sees ``rst_n`` low, and the reset hold
registers. Every other register of the top's units takes its reset from
``unit_srst_n_q``, two edges later, like the banks. Between the two, the units
go on with what was taken up to the first edge that sees ``rst_n`` low, and
nothing enters after it, since the readies are low. A commit in the cycle
before a bank's first edge that sees ``srst_n`` low is still reported on
``wr_done``, and no SRAM write is made after it. The two stages are scan
flops, so in ``test_mode`` scan patterns control the units' reset through
them.

The AXI4-Lite side is built the same way. Its handshake registers follow the
synchronizer output at once, and the configuration registers, which the core
reads in every cycle, take the reset through two more ``axi_clk`` registers,
so the core sees either the configuration from before the reset or the reset
values. Their reset rises after ``axi_clk`` edge 4, ahead of the first
transfer at edge 6.

The 16-cycle hold covers the writes, commits and credits that can still
be in flight when the reset starts, so that no credit reaches an allocator
after it has reloaded (review finding R4). The bank model in Murphi found a
hold of two cycles after ``rst_n`` is seen low already enough for the credit
loop, and one cycle not enough, so 16 leaves a wide margin. That model has the
banks one cycle behind the top in both directions, as first planned. As built a
bank raises its last commit report within the first three edges of the reset,
well inside the hold. There is no minimum width for ``rst_n`` beyond the
clear pulse of the synchronizer flop, about 40 ps at SS, and a pulse of any
length runs the whole release sequence. The same holds for ``axi_rst_n`` on
its own clock, where a waiting transfer is taken at ``axi_clk`` edge 6, or 4
in test mode.

A register behind a clock gate has no reset, or its gate's enable includes the
reset, because a gated register sees no clock edge during reset otherwise
(R3). The inferred clock gating of the flow is limited to flops without a
synchronous reset for the same reason. SRAM contents survive either reset, and
the through-bus stages have no reset.

Clocks
------

``clk`` has an 889 ps period. ``axi_clk`` (1,778 ps) is divided from it
outside the block and arrives edge-aligned. The AXI4-Lite port thus gets its
own clock at the boundary. The SDC declares both clocks so that paths between
them are timed synchronously with no exception, and the sign-off configuration
lists them as related. The outside divider adds 30 to 55 ps of clock to
output, and the SDC gives ``axi_clk`` a source latency of 30 ps minimum and 55
ps maximum against ``clk`` (R19). Only ``rjd_axil_regs`` has an ``axi_clk``
part. Signals between the domains are levels or are held for two core cycles,
and the event counters count on the core side, where no event is missed (R5).

The ``axi_clk`` tree is built to the ``clk`` tree's insertion delay at the
registers that exchange data (R15).

Each bank has its own clock tree below its ``clk`` pin. Its flops are
clocked on average 245 ps after the pin at SS (231 to 261 ps) and 140 ps at
FF (``make LEVEL=rjd_bank cts``). Left alone, that would put the bank
registers that far behind the top registers that talk to them and make each
top-to-bank pair hold critical. Instead, the top's tree clocks each bank's
``clk`` pin early by that bank's own insertion delay at the corner, and top and
bank registers at the interface see the same arrival. Flat timing checks the
residual, planned at 20 ps or less, and the bank port budgets in `Derived
sizes and margins`_ are written against it (R9). The top's tree has not been
built yet.

Inside the bank the SRAMs' clock pins are not leaves of the tree. Each hangs on
the nearest tree net that leads the flops' mean by at least 50 ps at FF, and
at SS they are clocked at 190 ps against the flops' 245 ps. The SRAM's inputs
need 50 ps of hold, and its read path has time to spare, so this saves the
hold buffers that every SRAM input would need at a leaf.

Scan and clock gating
---------------------

Both levels have ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` in
the RTL. The bank ties its scan outputs low, and the top connects the banks'
chains in series. The flow swaps in scan flops (ASAP7 ``SDFH``) and stitches
the chains by location after placement.

==========  =============  ====================================================
Chain       Clock          Path
==========  =============  ====================================================
0 to 3      ``clk``        Chain ``k`` of each of the eight banks in turn (675
                           or 676 flops a bank), then about 2,140 top flops
4           ``axi_clk``    The 51 ``axi_clk`` flops of ``rjd_axil_regs``
==========  =============  ====================================================

Each bank has ``scan_in[3:0]`` and ``scan_out[3:0]``. The two reset
synchronizers stay outside the chains. In the ``shift`` mode both clocks run
at 100 MHz.

Clock gating is used throughout. Each gate is an ASAP7 integrated clock gate
behind the ``rjd_clock_gate`` wrapper, with its test enable on ``scan_en`` so
that gated flops shift. In the bank, the bus input registers, the queue
entries, the head register and the read output register are gated on their
load conditions.

Power
-----

The block has one supply pair. Each SRAM is taken at 3 mW at full load. The
kit's Liberty gives an energy of 1.345 pJ on each clock edge of the SRAM, and at
1.125 GHz it already counts 2 x 1.345 pJ x 1.125 GHz = 3.03 mW. The SRAM clock
pins are not gated (the SRAM is enabled through its chip enable), so the
analysis adds nothing. If an SRAM clock is ever gated, the difference between
its Liberty figure and 3 mW is added. The sixteen SRAMs take 48 mW in all.
The SRAM has only a typical view. These figures are estimates, and the
reports mark them as such.

The 3% static IR limit is shared between the levels because their drops add:
1% inside the bank and 2% at the top (6.3 and 12.6 mV at 0.63 V). The bank's
analysis is fed at the points where the top's straps land on its M5 supply
pins, not along the whole pins. The drop along a bank strap between landings
is then counted in the bank (R20). The top is analysed fed at an assumed
bump array, stated in the integration notes.

The bank's grid has M1 and M2 rails on every cell row and M5 straps 0.216 um
wide, in VDD and VSS pairs 0.072 um apart, one pair every 5.376 um. The
straps are the bank's supply pins. They are centred in the core, with an even
number of pairs so that the middle of the pin edge, where ``clk`` comes in,
stays free. The SRAMs' M4 supply rails run across the whole macro and connect
to every strap above them. The top has the same rails and the same M5 straps
on its own rows. Over the whole die an M8 and M9 mesh of straps 1.6 um wide
and 1.0 um apart has one VDD and VSS pair every 10.8 um on each layer. Over a
bank the M8 straps land on every one of its M5 straps every 10.8 um, so the
drop along a bank strap between landings stays a small part of the bank's 1%.
The M9 straps are the block's supply pins. The platform gives M8 and M9 no
resistance, which stops power analysis (PSM-0021), so the flow takes their
values from the extraction rules.

Three details of the top's grid come from the first full pass. At twice the
bank's strap pitch the spine's junction with the band dropped 2.95% on VDD,
so the top now has the bank's pitch. A via stack from M5 to M8 across the
whole width of an M8 strap leaves an M6 landing 1.5 um tall, and M6 may be at
most 0.64 um wide, so each stack has six rows of cuts (an M6 landing of
0.44 um). The band's outermost rows start at the banks' halo, and straps cut
back to the halo gave the VSS rail at the band's edge no via (a 40% drop), so
above and below the banks the straps stop 1.62 um short of them.

Floorplan
---------

::

                  north: sig_, job_, crd_, s_axi_, clocks, resets, test
    +---------+  +---------+-------+---------+  +---------+
    |  bank4  |  |  bank5  | north |  bank6  |  |  bank7  |
    |  MX     |  |  MX     | spine |  MX     |  |  MX     |
    +=========+S1+=========+centre +=========+S2+=========+  <- band
    |  bank0  |  |  bank1  | south |  bank2  |  |  bank3  |
    |  R0     |  |  R0     | spine |  R0     |  |  R0     |
    +---------+  +---------+-------+---------+  +---------+
   west: txb_in       south: eqw*, dmr* (centred)       east: txb_out

The banks sit in two rows of four with a cross of top logic between them. The
south row is placed R0 and the north row MX, and each bank's pin edge faces
the horizontal band. The band carries the write broadcast, the return trunk
and the through bus. The two through-bus stages (S1 and S2 above) sit in the
band segments over the channels between banks 0 and 1 and between banks 2
and 3, where no bank pins land. The global placer diverges on regions this
small beside the banks (GPL-0304, GPL-0305), so the top's placement hook
places each stage there itself, bit by bit from south to north, three flops a
row, and a region keeps it there through the later stages. The rest of the
top's cells are placed freely, with rows only in the spine and the band. The
north spine holds the signal-field input, parser, job table, scoreboard,
descriptor and credit links and registers, near their pins. The centre holds
the allocators, the request registers and the return muxes. The south spine
holds the engine port registers and the alignment stages. The channels
between neighbouring banks have no rows and a placement blockage.

The two SRAMs of a bank stand upright at its west and east sides, on the
core's edge opposite the bank pin edge. The even one is placed R180 and the
odd one MX, so that both pin edges face the logic between them, with their
read-data pins (the lowest 37 um of each pin edge) turned toward the bank pin
edge, because the SRAM read with the even/odd mux was expected to be the
bank's critical path. Their tops stand about 6 um back from the bank pin edge
(5.94 um at least), so that pins above them can turn onto M2 and M4 and the
724 signal pins can use the whole edge on M5 and M3. The bank routes on M1 to
M5.

The plan was to lay the SRAMs down (R90) if the bank came out small, because
a 2:1 outline at 54% then wants banks wider than they are tall. A turned
``fakeram_256x128`` has its pins on M4 along a horizontal edge, where M4 runs
parallel to the edge and gives no clean pin access. We kept the SRAMs upright
and made the centre spine wider instead (see `Derived sizes and margins`_).

===========  ==========================================================
Layers       Use
===========  ==========================================================
M1 to M5     Bank partitions, with the bank's M5 supply straps
M2 to M7     Top signals, crossing the banks on M6 and M7
M8, M9       Top power mesh, landing on the banks' M5 straps
===========  ==========================================================

With ``WQ_DEPTH`` set at 14, this outline and the upright SRAMs are the ones
that join the targets at RTL freeze.

Derived sizes and margins
-------------------------

These figures rest on the synthesis at ``WQ_DEPTH`` 14 (Yosys at the SS
corner with LVT cells). The floorplan scripts derive them from the netlists
and the abstracts, and each level's floorplan report gives them (``make
LEVEL=rjd_bank floorplan``, ``make LEVEL=rjd_top floorplan``).

Bank
~~~~

The SRAM's abstract is 16.72 by 84 um, and with its 2 um halo the pair takes
3,220 um2. Utilization is counted as the flow reports it, standard-cell area
over the core area left beside the SRAMs and their halos. The bank's cells
take 2,384 um2 with every flop counted at the size of its scan twin. The core
is as tall as an SRAM with its setback from the pin edge, 84 + 5.94 - 1.08 =
88.86 um, or 89.10 um on the row grid. At 54% it needs 3,220 + 2,384 / 0.54 =
7,635 um2, so it is 85.968 um wide on the placement grid. With 1.08 um margins
the bank is 88.128 by 91.260 um. The floorplan comes to 53.7%, and the placed
bank reports 52.8% (``make LEVEL=rjd_bank place``).

Every depth that the plan allows leaves the bank below its estimate (see
`Write path and credit loop`_). The planned size is corrected to the
synthesized one, and nothing is added to reach the estimate (R17).

Die
~~~

Down the die there are two bank rows, the band and one cell row at the south
and north edges, 0.27 + 2 x 91.26 + 56.70 + 0.27 = 239.76 um. For 2:1 the die
is 479.52 um wide. Across it there are four banks and two channels of
9.936 um (10 um set, snapped to the placement grid), and the centre spine
takes the rest,
479.52 - 4 x 88.128 - 2 x 9.936 = 107.136 um. The die is 114,970 um2.

The plan had a 40 um spine and banks wider than tall. With upright SRAMs the
banks are taller than wide, and the spine is where the width for 2:1 goes. It
holds all the top's logic in the bank rows and all 1,220 engine pins. The
top's cells take 5,036 um2 at synthesis and 6,024 um2 placed, 12.8% of the
core area that the banks and their halos leave (``make LEVEL=rjd_top
place``). That leaves room for the port registers and the repeaters that the
long trunks need.

Band width
~~~~~~~~~~

The band is sized by its wires at the cut beside the centre, which the top
floorplan counts from the netlist:

======================================================  ======
Bus                                                     Wires
======================================================  ======
Through bus (256 data and valid)                        257
Write broadcast (4 x 141 bits, 16 bank valids)          580
Return trunk (four banks' ``rd_data``)                  512
Read requests and commit reports (four banks)           64
Reset, test and scan nets of the four banks             28
Total                                                   1,441
======================================================  ======

The band's horizontal layers for top signals are M4 (48 nm pitch, 20.8
tracks an um) and M6 (64 nm, 15.6 tracks an um). M2 is left to the band's
own cells. Taking 70% of the M4 and M6 tracks as usable after power and vias,
the band needs 1,441 / (0.7 x 36.5) = 56.4 um, or 56.70 um on the row grid.
The global route of the trunks alone on the placed top has no overflow, nor
has that of all nets (see `Results so far`_).

Pins
~~~~

The south edge carries the engine ports, 4 x 146 equalizer and 4 x 159 demap
pins, 1,220 in all. They alternate between M5 and M7 one every 0.064 um, so
that each layer keeps at least one free track between two pins, and M5 sites
on a power strap are skipped. The pins take 80.3 um centred on the 107 um
spine, so none lies over a bank. The north edge carries 266 pins in 17.3 um,
on M5 and M7 in the same way. The through bus has 257 pins on each side edge,
on M4 and M6 at the same step, centred on the band.

Each bank has 724 signal pins on its 88 um pin edge, alternately on M5 and
M3, and an M5 pin that would fall on a supply strap moves to M3. On every
other track of M5 and M3 that edge has about 2,100 sites, and the pins take
about a third of them. The read group sits in the middle above the output
mux, with ``clk`` at the centre. Write data is interleaved bit by bit over
the four ports, because each queue entry takes bit ``i`` from any port.

Timing at the boundaries
~~~~~~~~~~~~~~~~~~~~~~~~

======================================  ==========  =========  ============
Path                                    Outside     Inside     Residual
======================================  ==========  =========  ============
Bank input pins (from top registers)    400 ps      462 ps     20 ps skew
Bank output pins (to top registers)     400 ps      462 ps     20 ps skew
Through bus in and out                  489 ps      373 ps
======================================  ==========  =========  ============

The budgets count from the mean clock arrival at the bank's registers, and the
inside figure is 889 ps less the outside budget and the 27 ps setup
uncertainty. Each bank port is registered right at the bank pin edge, and the
bank uses only a small part of its 462 ps. The top's 400 ps covers a register
in the centre driving up to about 270 um to the far pin of a corner bank. On
M6 that wire is about 3.2 kOhm and 47 fF, some 74 ps unbuffered (Elmore), and
the first budget has room. The bank's minimum input and output delays start at
zero, and hold across the boundary is settled in flat timing, where the
residual skew is seen. With that zero minimum, hold repair after the bank's
clock tree added 1,349 buffers at FF, most of them on the input ports. The
minimum is raised to the top's real clock to output once flat timing gives
it. One set of bank constraints must hold in all eight placements, and the
budgets are rebudgeted once flat timing shows where the slack lies.

Stage S1 sits 88 to 98 um from the west pins and S2 the same from the east
pins, well within 373 ps, and the 283 um between the stages have a whole
cycle. A stage is 257 flops, which take 86 rows of three, about 23 um of the
band, in a 9.936 um wide segment.

Summary
~~~~~~~

==========================================  ====================  ==============
Figure                                      As built              Limit
==========================================  ====================  ==============
Bank utilization                            54% set, 52.8%        54% at freeze
                                            placed
Bank outline                                88.128 x 91.260 um
Die outline                                 479.520 x 239.760 um  about 2:1
                                            (2.00:1)
Centre spine                                107.136 um
Channel width                               9.936 um              12 um
Band width                                  56.70 um              from tracks
Read latency ``L``                          10 cycles             13 cycles
Clock residual at the bank pins             -8.9 to +8.3 ps       20 ps
                                            after the tree,
                                            +33 to +47.5 ps
                                            flat, routed
Static IR drop, bank and top                0.43%, top 2.95%      1% and 2%
                                            (VDD) and 40.4%
                                            (VSS), open
``WQ_DEPTH``                                14                    8 to 14
==========================================  ====================  ==============

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``132ec5b``, the last change to ``rtl/``. From
here on an RTL change needs a reason from a report, a review or a failing
test. The first full pass asks for one: the top's gate-level runs from random
and all-ones starts stop at time 0 on the ``no_overflow`` assertion in
``rjd_bank_wq``, because the bank's reset comes from a register that starts
random and the assertion is not yet disabled. The assertion needs a guard
until the first reset. It changes no logic, but it rebuilds the bank, whose
route takes three and a half hours, so it waits for the next pass.

The outline derived above is the one that joins the targets as a goal on
``die_area_um2``:

=========================  ==============================================
Outline                    Value
=========================  ==============================================
Die width                  479.520 um
Die height                 239.760 um
Die area                   114,969.7 um2 (2.00:1)
Bank partition             88.128 x 91.260 um (8,042.6 um2), 54% set
Centre spine               107.136 um
Band                       56.70 um
Channels                   9.936 um
=========================  ==============================================

Verification
------------

The reference model (``tb/rjd_ref_model.sv``) and this specification come
before the RTL. The self-checking top-level testbench is written from the
specification and the interface by someone other than the RTL's author. It
compares each word read and each descriptor with the model, and in all runs
it checks that each read response leaves exactly ``L`` cycles after its
handshake. Each run is selected with a plusarg (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it does
   * - workload
     - Writes the sizing-case symbol, 1,960 words over the four write ports,
       while the previous symbol's 1,960 words are read over the four read
       ports, with descriptors from the scoreboard. Prints ``FIGURE
       symbol_cycles N`` and the write and read ends apart. Gives the activity
       for power.
   * - latency
     - Reads every bank from every port, uncontended. Prints ``FIGURE
       read_latency N``, the largest latency seen.
   * - one_bank
     - All four read ports on one bank, so reads wait up to three cycles.
   * - shared_parity
     - Writes and reads on one parity, so the queue head stalls behind reads.
       Writes of one word from several ports in one cycle, and in handshake
       order around ports whose heads wait for a full bank.
   * - parse
     - Signal fields with puncturing, every reject code and the job split.
   * - backpressure
     - Engines hold off ``job_ready`` and the ports, and engines starve for
       credits with one slot each. Sixteen jobs on few slots.
   * - ordering
     - A slow equalizer whose symbol is overtaken, two PPDUs in succession, a
       message held behind one unfinished job, demap held back by a write
       queued behind reads, and a message of seventeen jobs.
   * - core_reset
     - ``rst_n`` in mid-traffic, shared with the decoder and engine models.
       A write, a read, a message word and a credit wait from the first cycle
       after release and must be taken at exactly edge 22, then a full PPDU.
   * - rst_pulse
     - A one-cycle ``rst_n`` pulse and a pulse shorter than a cycle, both in
       mid-traffic, and a reset in test mode, each with accesses waiting from
       the first cycle after release.
   * - axi_reset
     - ``axi_rst_n`` alone in mid-traffic, also in test mode, with a read
       waiting from the first cycle after it ends and taken at exactly edge 6
       (4 in test mode).
   * - regs
     - All registers, unmapped addresses, and each counter against the model
       after back-to-back events. ``STATUS`` read back to back over eight
       PPDU starts and ends, one core cycle apart, so that a read falls in
       every cycle, and over a sixteen-job PPDU whose job 12 ends last while
       a second message waits.
   * - through_bus
     - Beats cross in exactly two cycles, also while either reset is held.

The figures that the bench reports are checked against these limits:

=====================  ======  ====================================================
Figure                 Limit   Measured as
=====================  ======  ====================================================
``symbol_cycles``      520     First write handshake to the later of the last read
                               response and the demap descriptor that shows the
                               last written word committed
``read_latency``       13      Largest handshake-to-response latency seen, from
                               every bank
=====================  ======  ====================================================

The bank has a short bench of its own for gate-level simulation and mutants.
Its ``stream`` run drains one write a cycle and then mixes random writes and
reads of both parities. ``contention`` writes one row from all four buses in
one cycle and holds the queue head and a full queue behind read streams.
``reset`` resets the bank with writes queued behind reads, in mid-traffic,
while its queue drains and in test mode, each with an access waiting from the
first edge at which the bank can take it.

``make model`` runs the two Murphi models outside CI. ``protocol.m`` is the
message model described under `Ordering rules`_. ``bank_cycle.m`` models the
bank queue with its credit loop and read priority, and the read arbitration,
cycle by cycle, and checks the three-cycle wait bound. Each counterexample
either model gave became a case of the ordering, one_bank or reset runs.

Further checks beyond the bench:

- ``scripts/check_floorplan.tcl`` runs in CI on the placed bank and holds it
  and the flow's settings to the floorplan and scan targets (utilization,
  keep-outs, pin sides, macro orientation, chains, routing layers).
- A scan shift simulation through every chain of both levels
  (``scripts/scan_shift.sh``), a short four-state simulation (Icarus) of the
  final netlist in which no control output is unknown after reset
  (``scripts/reset_xcheck.sh``), and a check of the targets that neither the
  sign-off command nor the floorplan check measures
  (``scripts/check_targets.tcl``), run by ``make LEVEL=... checks``.
- Gate-level simulation of the synthesized and final netlists from random and
  all-ones starts, by the sign-off command.

The workload run at ``WQ_DEPTH`` 8 is in the run record *Sizing-case
throughput: scoreboard issue order* (``runs/throughput.rst``): the figure
stays at 513 cycles.

Results
-------

The README's targets table gives the figures of the current build, each
with the run that made it, and ``runs/`` holds the records. The bank
partition is signed off. The top is built to GDS; its flat timing meets
setup, hold and the bank clock residual, and misses the slew limit at the
banks' first cells behind their inputs, so the block is not done.

Sign-off plan
-------------

The installed ``signoff`` command signs off two levels, ``rjd_bank`` first and
then ``rjd_top``, each in the ``func`` and ``shift`` modes at the SS corner
(0.63 V, 100 C) and the FF corner (0.77 V, 0 C), with extracted parasitics and
5% OCV. The limits stand in the locked limits files of each level. Around it,
our own scripts cover what it does not measure:

- Flat timing across both levels with extracted parasitics at SS and FF. It
  also gives the residual clock skew at the bank pins, and holds every pin of
  both levels to its slew and capacitance limits, which the top's sign-off
  cannot judge at the bank pins, since the bank's views give them none.
- The scan shift simulation and the four-state reset simulation above.
- The floorplan and scan targets (utilization, keep-outs, pin sides, macro
  orientation, chains, routing layers, channel width, outline ratio and the
  SLVT share of at most 32%).

Figures that rest on the SRAM's abstract or its typical-only timing and
power view are marked as estimates wherever they are reported.
