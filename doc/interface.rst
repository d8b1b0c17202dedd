Interface of rjd_top
====================

This page is what the header decoder, the engines, the AXI4-Lite master and the
transmit path see of the block. It is meant to be complete enough to write a
testbench from. Cycles are core (``clk``) cycles unless stated. A handshake is
a cycle in which ``valid`` and ``ready`` are both high at the rising edge.
Before its handshake a master may lower valid or change its request (the
AXI4-Lite port keeps the AXI4 rules). ``job_valid`` and ``job_desc`` hold
until the handshake, except in reset.

Clocks, resets and test
-----------------------

=============  ===  =====  ==========================================================
Port           Dir  Width  Description
=============  ===  =====  ==========================================================
clk            in   1      Core clock, 889 ps (1.125 GHz)
rst_n          in   1      Core reset, asynchronous assertion, active low
axi_clk        in   1      AXI4-Lite clock, ``clk`` divided by two, rising edges
                           aligned with ``clk``
axi_rst_n      in   1      AXI4-Lite reset, asynchronous assertion, active low
scan_en        in   1      Scan shift enable; 0 in functional operation
test_mode      in   1      Test mode; 0 in functional operation. Bypasses the reset
                           synchronizers so that scan patterns control the resets
scan_in        in   5      Chains 0 to 3 on ``clk`` (through the eight banks and the
                           top), chain 4 on ``axi_clk``
scan_out       out  5      Chain outputs; they follow the last flop of each chain and
                           carry no meaning in functional operation
=============  ===  =====  ==========================================================

Core reset
  ``rst_n`` low for any time, even less than a cycle, resets the core side.
  Every core-side ready (``eqwN_ready``, ``dmrN_req_ready``, ``sig_ready``,
  ``crd_ready``) and ``job_valid`` is low from the first ``clk`` edge that sees
  ``rst_n`` low. After ``rst_n`` rises the core stays in reset for the two
  synchronizer stages and a hold of 16 cycles (``RESET_HOLD``), long enough to
  flush every write, commit and credit in flight, and the banks and the top's
  ports and allocators leave reset in the same cycle. Counting the first
  rising edge of ``clk`` at which ``rst_n`` is high as edge 1, the readies
  rise after edge 21, so the first handshake is taken at edge 22. With
  ``test_mode`` at 1 the synchronizers are bypassed, the readies rise after
  edge 19 and the first handshake is taken at edge 20. A core reset drops
  queued writes, the job table, the scoreboard, the engine credit counters and
  the event counters. It keeps the AXI4-Lite configuration and the SRAM
  contents. The header decoder and the engines share ``rst_n``, so nothing
  issued before the reset is answered after it. A handshake at the first
  ``clk`` edge that sees ``rst_n`` low, or at the first edge after a shorter
  pulse, is void: the block drops what it takes there, and a partner must drop
  what it takes there. With ``test_mode`` at 1, ``rst_n`` acts only at ``clk``
  edges that see it low.

AXI4-Lite reset
  ``axi_rst_n`` low returns the configuration registers to their reset values.
  The AXI4-Lite ready and valid outputs are low while it is in effect.
  Counting the first rising edge of ``axi_clk`` at which ``axi_rst_n`` is high
  as edge 1, a waiting transfer is taken at edge 6, or at edge 4 with
  ``test_mode`` at 1. The core side keeps running and takes
  the new configuration at the next PPDU start. The AXI4-Lite master shares
  ``axi_rst_n``.

The through-bus stages have no reset and keep running through either reset.

Equalizer write ports (``eqw0_`` to ``eqw3_``)
----------------------------------------------

=============  ===  =====  ==========================================================
Port           Dir  Width  Description
=============  ===  =====  ==========================================================
eqwN_valid     in   1      Write request
eqwN_ready     out  1      Port can take a write (registered)
eqwN_addr      in   12     ``{odd, word[10:0]}``: parity of the OFDM symbol and word
eqwN_data      in   128    Four soft symbols, symbol i in bits ``[32i+31:32i]``
eqwN_tag       in   4      Job id of the write
=============  ===  =====  ==========================================================

The word's bank is ``word[2:0]`` and its row ``word[10:3]``, so consecutive
words fall in consecutive banks. A soft symbol is ``{reliability[7:0],
q[11:0], i[11:0]}`` from bit 31 down. The block does not interpret data.

Each port has a two-entry input buffer. A write leaves it when its bank's
write queue has a free entry reserved for it, so a port sustains one write a
cycle while the addresses of the four ports spread over the banks. A write is
committed when it reaches the SRAM. The block reports commits to its own
scoreboard only, and the testbench sees them as the demap descriptors that
follow (see Ordering).

Demap read ports (``dmr0_`` to ``dmr3_``)
-----------------------------------------

=================  ===  =====  ======================================================
Port               Dir  Width  Description
=================  ===  =====  ======================================================
dmrN_req_valid     in   1      Read request
dmrN_req_ready     out  1      Port can take a read (registered)
dmrN_req_addr      in   12     ``{odd, word[10:0]}``
dmrN_req_tag       in   8      Engine's own tag, returned with the data
dmrN_rsp_valid     out  1      Read response
dmrN_rsp_data      out  128    Word read
dmrN_rsp_tag       out  8      Tag of the request
=================  ===  =====  ======================================================

Every response leaves its port exactly ``L`` = 10 cycles after its request
handshake: a request accepted in cycle ``t`` has ``rsp_valid`` high in cycle
``t + 10``, for every bank and whether or not the request had to wait for its
bank. ``rsp_valid`` is high for one cycle per response and there is no
response backpressure. ``rsp_data`` and ``rsp_tag`` are only meaningful while
``rsp_valid`` is high.

Each bank serves one read a cycle. The bank arbitration is made in the
handshake cycle from the four ports' requests. A request that loses is held
in its port as that port's only waiting read, and the port drops
``req_ready`` from the next cycle until the cycle after its read is granted.
Waiting reads win over new ones, the longest waiting first, and ties go round
robin by port number from the port after the last winner of that bank. So a
read waits at most three cycles and ``req_ready`` is low at most three
consecutive cycles for contention. Four ports reading one bank get one word a
cycle between them.

Signal-field input (``sig_``)
-----------------------------

=============  ===  =====  ==========================================================
Port           Dir  Width  Description
=============  ===  =====  ==========================================================
sig_valid      in   1      Message word valid
sig_ready      out  1      Block can take a word (registered)
sig_data       in   64     Message word
sig_last       in   1      Last word of the message
=============  ===  =====  ==========================================================

A message describes one PPDU: a header word, then one record for each RU or
multi-RU, the last record with ``sig_last`` high. Fields not listed are
ignored.

Header word:

=========  ============  ==========================================================
Bits       Field         Description
=========  ============  ==========================================================
[4:0]      ``n_ru``      Number of RU records, 1 to 16
[16:5]     ``n_sym``     Number of data symbols of the PPDU, 1 to 4095
[32:17]    ``punct``     Puncturing bitmap, bit ``i`` set when 20 MHz subchannel
                         ``i`` is punctured
=========  ============  ==========================================================

RU record:

=========  ============  ==========================================================
Bits       Field         Description
=========  ============  ==========================================================
[15:0]     ``mask``      20 MHz subchannels that the RU or multi-RU covers
[18:16]    ``size``      0: RU or MRU of 242 tones or more, given by ``mask``.
                         1: 26-tone RU, 2: 52, 3: 106, 4: 52+26, 5: 106+26, in
                         the one subchannel of ``mask``
[22:19]    ``mcs``       MCS of the user, passed on in descriptors
[24:23]    ``nss``       Number of spatial streams, 1 or 2
=========  ============  ==========================================================

Data tones of a record. For ``size`` 0 each 80 MHz segment ``g`` (subchannels
``4g`` to ``4g+3``) adds by the number ``m`` of its subchannels that are in
``mask`` and not punctured: 0, 234, 468, 702 or 980 tones for ``m`` = 0 to 4.
For sizes 1 to 5 the tones are 24, 48, 102, 72 and 126. Punctured subchannels
therefore take no rows. For example the sizing case, one 4x996 RU
(``mask`` = 0xFFFF, nothing punctured) with two streams, has 3,920 tones a
stream.

Parsing and job allocation. Each record and stream becomes one job: job ids
are given in order from 0, record 0 stream 0, record 0 stream 1, record 1
stream 0 and so on. A job's buffer range is ``W = ceil(tones / 4)`` words,
and ranges are laid end to end from word 0 in job order. The same range is
used in both parities. The sizing case gives job 0 at words 0 to 979 and job 1
at words 980 to 1,959.

A message is rejected, with no job issued, when any of these holds (the
status code is the first that applies, in this order):

====  =================================================================================
Code  Condition
====  =================================================================================
1     ``n_ru`` is 0 or over 16, or ``sig_last`` comes on another word than record
      ``n_ru`` (the rest of a long message is read and dropped up to ``sig_last``)
2     ``n_sym`` is 0
3     A record has ``nss`` of 0 or 3
4     A record has ``size`` 6 or 7, a small RU whose ``mask`` is not one subchannel
      or whose subchannel is punctured, or no data tones
5     The jobs need more than 16 table entries
6     The ranges need more than 2,048 words
====  =================================================================================

A new message is parsed only when the job table is empty, that is when every
job of the previous PPDU has ended. Until then its first words wait in the
input buffer and ``sig_ready`` falls.

Job descriptor link (``job_``)
------------------------------

=============  ===  =====  ==========================================================
Port           Dir  Width  Description
=============  ===  =====  ==========================================================
job_valid      out  1      Descriptor valid (registered)
job_ready      in   1      Engines' side takes it
job_desc       out  64     Descriptor
=============  ===  =====  ==========================================================

=========  ============  ==========================================================
Bits       Field         Description
=========  ============  ==========================================================
[1:0]      ``class``     0 equalize, 1 demap, 2 LDPC
[3:2]      ``engine``    Engine of the class, 0 to 3
[7:4]      ``job``       Job id
[8]        ``odd``       Parity of the symbol
[20:9]     ``symbol``    Symbol index, 0 to ``n_sym`` - 1
[31:21]    ``base``      First word
[43:32]    ``count``     Number of words
[47:44]    ``mcs``       From the RU record
[48]       ``stream``    Stream of the RU, 0 or 1
[52:49]    ``ru``        RU record index
[63:53]    (zero)
=========  ============  ==========================================================

Each symbol of each job gets four descriptors of each class, one for each
engine ``k`` of the class: with ``q = W / 4`` and ``r = W mod 4``, engine ``k``
gets ``count = q + (k < r)`` words from ``base = B + k q + min(k, r)``, where
``B`` is the job's first word. The order of descriptors on the link is free.

Credit link (``crd_``)
----------------------

=============  ===  =====  ==========================================================
Port           Dir  Width  Description
=============  ===  =====  ==========================================================
crd_valid      in   1      Credit valid
crd_ready      out  1      Block takes it (high except in reset)
crd_data       in   9      ``{odd[8], job[7:4], engine[3:2], class[1:0]}``
=============  ===  =====  ==========================================================

An engine returns one credit for each descriptor, with the descriptor's class,
engine, job and parity: an equalizer after its last write handshake, a demap
engine after its last read response, an LDPC engine when it has finished.

Each engine has a number of descriptor slots set by ``ENGINE_SLOTS``. The
block sends an engine a descriptor only while it has a free slot, and the
credit frees the slot. Counters reload from the configuration at core reset
and at each PPDU start. A credit that the block does not expect (class 3, a
slot counter already full, a demap credit for a job and parity that is not
waiting for one, an LDPC credit for a job with none outstanding) is dropped
and counted in ``CREDIT_ERRORS``. An equalize or LDPC credit for a job with no
descriptor of that class outstanding is unexpected in the same way.

Ordering
--------

For each job the scoreboard runs each parity through the same sequence,
symbol by symbol (symbol ``s`` uses parity ``s mod 2``):

1. Equalize descriptors of symbol ``s`` are issued once ``s < n_sym`` and the
   parity is free: for ``s >= 2`` every demap credit of symbol ``s - 2`` has
   returned (write after read).
2. Each bank reports every write it commits, with its job id and parity. When
   all ``W`` words of the job and parity are committed, the demap
   descriptors of the symbol are issued (read after write).
3. When all four demap credits of the symbol are back, the four LDPC
   descriptors are issued, and once they are all sent the parity is free
   again. An LDPC engine takes its descriptor before its LLRs are complete
   and waits for them from the demappers.
4. A job ends when every symbol up to ``n_sym - 1`` has been through these
   steps and every descriptor of the job has returned its credit. A PPDU ends
   when all its jobs have ended, and only then is the next message parsed and
   are job ids reused.

The two parities of a job run independently, so equalizing of symbol
``s + 1`` may overlap the commits and demap of symbol ``s``. Because commits
and credits carry the parity, a slow equalizer of symbol ``s`` cannot be
mistaken for the end of symbol ``s``.

Requests that meet on one resource
----------------------------------

The ports take any address and tag, inside a descriptor or not, with these
outcomes.

==================================================  =========================================
Case                                                Outcome
==================================================  =========================================
Two ports write one word in one cycle               Both commit, the higher port last, so the
                                                    word holds the higher port's data
Writes of one word from any ports in different      Commit in handshake order (writes to one
cycles                                              bank are granted in handshake order)
A write and a read of one word in one cycle         Old or new content, the order is free.
A read of a word whose write is accepted but not    Old or new content, the order is free.
yet committed                                       The scoreboard never issues such a read
Reads of one bank from several ports in one cycle   One granted a cycle as described above;
                                                    each returns ``L`` cycles after handshake
Reads of one word from several ports                All return the same data while no write
                                                    to the word is pending, otherwise each
                                                    returns old or new content
Writes and reads of one parity in one bank          Reads have priority at the SRAM; the
                                                    write waits in the bank's queue
Credit and descriptor for one engine in one cycle   Both count; the slot count is unchanged
A new message while a PPDU is in progress           Held until the job table is empty
AXI4-Lite read and write of one register in one     The read returns the old value
``axi_clk`` cycle
==================================================  =========================================

Through bus (``txb_``)
----------------------

===============  ===  =====  =======================================================
Port             Dir  Width  Description
===============  ===  =====  =======================================================
txb_in_valid     in   1      Beat valid, from the TX encoder (west edge)
txb_in_data      in   256    Beat
txb_out_valid    out  1      Beat valid, to the IFFT block (east edge)
txb_out_data     out  256    Beat
===============  ===  =====  =======================================================

Each beat leaves exactly two cycles after it enters, in order, with no flow
control. ``txb_out_data`` changes only with a valid beat. The stages have no
reset, so the transmit path runs while this block is in reset.
``txb_out_valid`` is unknown until two cycles after ``txb_in_valid`` is first
driven.

AXI4-Lite slave (``s_axi_``)
----------------------------

Clocked by ``axi_clk``. Address 12 bits, data 32 bits, no ``prot``.

==============  ===  =====  ==============  ===  =====
Port            Dir  Width  Port            Dir  Width
==============  ===  =====  ==============  ===  =====
s_axi_awvalid   in   1      s_axi_arvalid   in   1
s_axi_awready   out  1      s_axi_arready   out  1
s_axi_awaddr    in   12     s_axi_araddr    in   12
s_axi_wvalid    in   1      s_axi_rvalid    out  1
s_axi_wready    out  1      s_axi_rready    in   1
s_axi_wdata     in   32     s_axi_rdata     out  32
s_axi_wstrb     in   4      s_axi_rresp     out  2
s_axi_bvalid    out  1
s_axi_bready    in   1
s_axi_bresp     out  2
==============  ===  =====  ==============  ===  =====

The readies are registered. A write is taken at the edge after the first
``axi_clk`` edge that sees ``awvalid`` and ``wvalid`` high and ``bvalid`` low.
``awready`` and ``wready`` are high together for that one cycle, and
``bvalid`` follows in the next cycle. A read is taken at the edge after the
first ``axi_clk`` edge that sees ``arvalid`` high and ``rvalid`` low, and
``rvalid`` follows in the next cycle. Address bits [1:0] are ignored.
Unmapped addresses (0x02C and above) read 0 with SLVERR (``2'b10``), and
writes to them or to read-only registers answer SLVERR and change nothing. ``wstrb[0]`` writes the
equalizer and demap fields of ``ENGINE_SLOTS`` and bit 0 of ``CONTROL``,
``wstrb[1]`` the LDPC field.

Registers
---------

========  ===================  ======  ============  =============================================
Offset    Name                 Type    Reset         Description
========  ===================  ======  ============  =============================================
0x000     ``ID``               RO      0x524A4401    Block identifier and version
0x004     ``CONTROL``          RW      0x00000001    Bit 0: parser enable. With 0 no new message
                                                     is parsed (one in progress finishes).
                                                     Other bits read 0 and ignore writes
0x008     ``ENGINE_SLOTS``     RW      0x00000222    Slots per engine: [2:0] equalizers,
                                                     [6:4] demappers, [10:8] LDPC. A field
                                                     written as 0 is stored as 1. Other bits
                                                     read 0 and ignore writes
0x00C     ``STATUS``           RO      (below)       [0] core in reset, [1] PPDU in progress,
                                                     [2] last message rejected, [6:4] its code
                                                     (0 when accepted), [11:7] jobs of the
                                                     current PPDU (0 with none in progress)
0x010     ``PPDUS``            RO      0             Messages accepted
0x014     ``REJECTS``          RO      0             Messages rejected
0x018     ``DESCRIPTORS``      RO      0             Descriptors sent (job handshakes)
0x01C     ``CREDITS``          RO      0             Credits taken (all, expected or not)
0x020     ``CREDIT_ERRORS``    RO      0             Credits dropped as unexpected
0x024     ``WRITES``           RO      0             Equalizer write handshakes, all ports
0x028     ``READS``            RO      0             Demap read handshakes, all ports
========  ===================  ======  ============  =============================================

The status and counter registers live on the core side and count every core
event, including several in one cycle. They are reset by the core reset and
wrap at 2\ :sup:`32`. A counter shows an event one to three core cycles
after it happens at the port (descriptors 1, credits and port handshakes 2,
credit errors 3). The AXI4-Lite side reads the counters as levels, so a read
returns the value of some core cycle within the two core cycles before the
read handshake's ``axi_clk`` edge. ``STATUS`` and the counters take their
reset values (0, with bit 0 of ``STATUS`` set) at the second ``clk`` edge
after the first one that sees ``rst_n`` low, or after a shorter pulse, and
keep them until the core leaves reset. Until that edge they count as before, a
job handshake at that first edge included. The configuration registers are
reset only by ``axi_rst_n``; the core takes ``ENGINE_SLOTS`` at core reset and
at each PPDU start, and ``CONTROL`` in every cycle.
