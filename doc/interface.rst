Cagliari-VPF interface
======================

Cagliari-VPF sits between the host-side buffer manager and the eight channels' LDPC codecs.
This page gives what you see at the ports and registers of ``vpf_top`` and of its partition
``vpf_slice``, with the outcome wherever two requests meet on one address or resource.
Widths are given for the planned ``N_CTX`` of 6. Every signal is active high unless its
name ends in ``_n``.

Conventions
-----------

Every stream is a valid/ready stream. A transfer happens at a rising edge of ``clk`` at which
both ``valid`` and ``ready`` are 1. A source never withdraws ``valid`` or changes the payload
while ``valid`` is 1 and ``ready`` is 0. A sink may lower or raise ``ready`` at any time.

A word is 64 bits. Bytes are little-endian: byte ``b`` of a word is bits ``8b+7`` to ``8b``.
A word pair is the two words at offsets ``2i`` and ``2i+1`` of one codeword. Every stream
moves whole pairs, the even word first. A stream switches codeword, sector or context only
between pairs.

Channel ``k`` of a per-channel bus occupies bits ``W*k+W-1`` to ``W*k`` of a field that is
``W`` bits wide per channel (for example ``ch_wr_data[64*k+63:64*k]``).

Top ports
---------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================= ====== ===== ==========================================================
Port              Dir    Width Description
================= ====== ===== ==========================================================
``clk``           in     1     Core clock, 714 ps
``rst_n``         in     1     Core reset, asserted asynchronously
``pclk``          in     1     APB clock, 10 ns, asynchronous to ``clk``
``presetn``       in     1     APB reset, asserted asynchronously
``scan_en``       in     1     Scan shift enable
``test_mode``     in     1     Holds the synchronized resets inactive for scan
``scan_in``       in     70    Chains 0 to 5 are the top's; chain 6+8k+j is slice k's chain j
``scan_out``      out    70    As ``scan_in``
================= ====== ===== ==========================================================

Host write stream (west edge, middle)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One beat is one word pair: ``host_wr_data[63:0]`` is the even word and ``[127:64]`` the odd
word. A sector is 256 beats. ``host_wr_chan``, ``host_wr_ctx``, ``host_wr_page`` and
``host_wr_first`` are sampled on the first beat of each sector and must be held for the
whole sector.

=================== ====== ===== ==========================================================
Port                Dir    Width Description
=================== ====== ===== ==========================================================
``host_wr_valid``   in     1
``host_wr_ready``   out    1
``host_wr_data``    in     128   One word pair
``host_wr_chan``    in     3     Channel (slice) that takes the sector
``host_wr_ctx``     in     3     Write context of the page
``host_wr_page``    in     16    Page number; ``page[3:0]`` indexes the rotation table
``host_wr_first``   in     1     This sector is the first of a new page
``host_wr_last``    in     1     Last beat of a sector
``host_wr_crc``     in     32    Expected CRC-32 of the sector, sampled with the sector's
                                    256th beat; need not be held on other beats
=================== ====== ===== ==========================================================

Host read stream (west edge, middle)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ====== ===== ==========================================================
Port                  Dir    Width Description
===================== ====== ===== ==========================================================
``host_rd_valid``     out    1
``host_rd_ready``     in     1
``host_rd_data``      out    128   One word pair, even word in ``[63:0]``
``host_rd_chan``      out    3     Channel the pair came from
``host_rd_ctx``       out    3     The word's context (forwarded) or the rebuild context
``host_rd_slot``      out    4     Codeword slot: the forwarded word's, or the rebuilt slot
``host_rd_off``       out    9     Offset of the even word (bit 0 is always 0)
``host_rd_rebuilt``   out    1     The pair is part of a rebuilt codeword
===================== ====== ===== ==========================================================

Channel write stream, per channel k (east edge, beside slice k)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ====== ======= ==========================================================
Port                 Dir    Width/k Description
==================== ====== ======= ==========================================================
``ch_wr_valid``      out    1
``ch_wr_ready``      in     1
``ch_wr_data``       out    64      One word
``ch_wr_ctx``        out    3       Write context of the page
``ch_wr_slot``       out    4       Codeword slot of the word
``ch_wr_off``        out    9       Offset of the word in its codeword
``ch_wr_parity``     out    1       The word belongs to the parity slot
``ch_wr_crc_err``    out    1       Last word of a sector whose CRC-32 did not match
==================== ====== ======= ==========================================================

Channel read stream, per channel k (east edge, beside slice k)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ====== ======= ==========================================================
Port                 Dir    Width/k Description
==================== ====== ======= ==========================================================
``ch_rd_valid``      in     1
``ch_rd_ready``      out    1
``ch_rd_data``       in     64      One word
``ch_rd_ctx``        in     3       Rebuild context (used with ``ch_rd_acc``)
``ch_rd_slot``       in     4       Codeword slot of the word
``ch_rd_off``        in     9       Offset of the word in its codeword
``ch_rd_open``       in     1       First accumulated word of a rebuild
``ch_rd_fwd``        in     1       Forward the word to the host
``ch_rd_acc``        in     1       Accumulate the word into the rebuild context
==================== ====== ======= ==========================================================

APB4 (north edge, ``pclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ====== ===== ==========================================================
Port              Dir    Width Description
================= ====== ===== ==========================================================
``apb_paddr``     in     12    Byte address; bits 1 and 0 are ignored
``apb_psel``      in     1
``apb_penable``   in     1
``apb_pwrite``    in     1
``apb_pwdata``    in     32
``apb_pstrb``     in     4     Byte enables of a write; a read ignores them
``apb_pprot``     in     3     Ignored
``apb_prdata``    out    32
``apb_pready``    out    1
``apb_pslverr``   out    1
``apb_irq``       out    1     Interrupt, registered in the ``pclk`` domain
================= ====== ===== ==========================================================

Slice ports
-----------

``vpf_slice`` has ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and
``scan_out[7:0]``, its channel's ``ch_wr_*`` and ``ch_rd_*`` fields on the east edge (as at
the top, one channel wide), and these on the west edge.

===================== ====== ===== ==========================================================
Port                  Dir    Width Description
===================== ====== ===== ==========================================================
``hs_wr_valid``       in     1
``hs_wr_ready``       out    1
``hs_wr_data``        in     64    One word; the even word of a pair comes first
``hs_wr_ctx``         in     3     As ``host_wr_ctx``
``hs_wr_page``        in     16    As ``host_wr_page``
``hs_wr_pslot``       in     4     Parity slot of the page, from the rotation table
``hs_wr_first``       in     1     As ``host_wr_first``
``hs_wr_last``        in     1     Last word of a sector (odd word of the last beat)
``hs_wr_crc``         in     32    Expected CRC-32, sampled with the sector's 512th word;
                                    need not be held on other words
``hs_rd_valid``       out    1
``hs_rd_ready``       in     1
``hs_rd_data``        out    64
``hs_rd_ctx``         out    3
``hs_rd_slot``        out    4
``hs_rd_off``         out    9     Offset of the word
``hs_rd_rebuilt``     out    1
``cfg_wr_ctx``        in     3     Contexts below this value serve write pages
``cfg_abort_valid``   in     1     One-cycle request to abort a context
``cfg_abort_ctx``     in     3     The context to abort
``sts_ctx_busy``      out    6     Busy contexts
``sts_clearing``      out    1     A bank clear is in progress
``sts_event``         out    10    One-cycle event pulses, one bit per error kind (see ERR)
===================== ====== ===== ==========================================================

The sideband of ``hs_wr`` is held over the words of a sector; the slice samples it on a
sector's first word. ``sts_event`` bit ``n`` pulses for one cycle each time the event of ERR
bit ``n`` occurs. The register file turns the pulses into sticky bits and counts.

Write path
----------

The host writes a page as 15 sectors of 4 KiB, in order, to one context of one channel. The
first sector has ``host_wr_first`` = 1, the others 0. On each channel a sector is 256
contiguous beats, and its 256th beat carries ``host_wr_last``. Beats for different channels may
interleave at any beat. Several pages may be open on one channel in different contexts,
and their sectors may follow each other in any order.

The slice counts the words of each sector. Word ``w`` (0 to 511) of sector ``s`` (0 to 14)
belongs to chunk ``g = 8s + w div 64``. The chunk goes to data slot ``g mod 15`` in slot
order, skipping the page's parity slot ``P``, at chunk position ``g div 15``. Each word
leaves on ``ch_wr`` with:

=================== ==========================================================
Field               Value
=================== ==========================================================
``ch_wr_ctx``       The sector's context
``ch_wr_slot``      ``d + (d >= P)``, with ``d = g mod 15``
``ch_wr_off``       ``64 * (g div 15) + (w mod 64)``
``ch_wr_parity``    0
``ch_wr_crc_err``   1 on word 511 when the sector's CRC-32 does not match
=================== ==========================================================

The same word is XORed into the context's parity at that offset. Right after the page's
last data word (chunk 119, word 63) the 512 parity words follow in offset order, with
``ch_wr_slot`` = ``P``, ``ch_wr_parity`` = 1 and ``ch_wr_crc_err`` = 0. The parity is read
and cleared as it leaves, so the context is empty afterwards. Words leave in the order the
slice accepted them, with each page's parity between its last data word and the next word
accepted after it. With ``ch_wr_ready`` held at 1 a channel sends one word every cycle: a
page and its parity take 8,192 cycles with no idle cycle before the next page.

``P`` is the rotation table's entry for the channel and ``page[3:0]``, read when the page's
first sector is accepted at the top. The top counts each channel's beats as the slice
counts its words, so a sector starts on every 256th beat of its channel whatever
``host_wr_last`` says. A later change of that entry does not affect an open page.

CRC-32 is that of IEEE 802.3, reflected, with an initial value and final XOR of
``0xFFFFFFFF``, over the sector's 4,096 bytes in address order (word 0 byte 0 first). The
check value of the ASCII string ``123456789`` is ``0xCBF43926``. A mismatch does not hold
data back. It sets ``ch_wr_crc_err`` on the sector's last channel word, pulses ERR bit 9
and adds one to CRC_ERRORS. ``host_wr_last`` must come with the 256th beat and with no
other. ERR bit 4 is set when last comes with any beat but the 256th, or not with the 256th,
and the slice still ends the sector at its 512th word.

Write checks
~~~~~~~~~~~~

The slice checks a sector on its first word, in this order. The first failing check
decides. A failing sector is accepted and dropped: none of its words leaves on ``ch_wr``
or changes a context. Its CRC-32 is not checked, but a misplaced last in it still sets ERR
bit 4.

===== ============================================================================= =======
Order Condition                                                                     ERR bit
===== ============================================================================= =======
1     ``ctx >= N_CTX``                                                              0
2     ``ctx >= cfg_wr_ctx`` (a rebuild context)                                     1
3     ``first`` = 1 and the context is busy, or ``first`` = 0 and the context is    2
      busy with another page
4     ``first`` = 0 and the context is free                                         3
===== ============================================================================= =======

A write context becomes busy when its first sector is accepted and free when the page's
last data word has been accepted, before its parity leaves. BUSY still shows the context
until its parity has left. A new page may therefore open in the same context right after
the last sector of the previous one; its words wait in the slice until the old parity has
been read out, and still leave without an idle cycle.

A context that holds an accumulating rebuild is busy with another page. One whose rebuilt
codeword is leaving is free, and the new page's words wait for the readout.

Read path
---------

Each word on ``ch_rd`` carries its slot and offset, and three flags:

============== ===============================================================================
Flag           Effect
============== ===============================================================================
``ch_rd_fwd``  The word is sent to the host with ``host_rd_rebuilt`` = 0 and its own ctx, slot
               and offset. Data-slot siblings that the host asked for carry it, the parity
               slot never does.
``ch_rd_acc``  The word is XORed into rebuild context ``ch_rd_ctx`` at ``ch_rd_off``.
``ch_rd_open`` With ``ch_rd_acc``: this is the first word of a rebuild. It opens the context.
============== ===============================================================================

A word with neither ``fwd`` nor ``acc`` is accepted and discarded. A rebuild takes the 15
siblings of a failed codeword: its 14 data slots and the parity slot, 120 chunks of 64 words.
Siblings may interleave at any pair boundary, so one offset can return two words later.
Within a chunk, pairs come in offset order. A chunk is in when its word with
``off[5:0]`` = 63 has been accumulated. When the 120th chunk is in, the context holds the
lost codeword. It leaves on ``host_rd`` in offset order with ``host_rd_rebuilt`` = 1,
``host_rd_ctx`` = the context and ``host_rd_slot`` = the lowest slot whose eight chunks are
not all in. It is read and cleared as it leaves, and the context is then free.

The slice switches its read output between forwarded pairs and the rebuilt codeword only
between pairs. A channel's forwarded pairs leave in the order they were accepted, and a
rebuilt codeword leaves whole between two of them. Where it falls among the pairs accepted
around its completion, and the order of codewords that complete together, are free.

While a rebuilt codeword leaves, the read input is held. With ``host_rd_ready`` held at 1,
a rebuild takes 7,680 sibling cycles and at most 512 more while the codeword leaves, 8,192
in all, before the next rebuild's first word is accepted, while no other channel's rebuilt
codeword leaves. Codewords of n channels that leave together share the host port, and each
takes up to 256 x n cycles to leave.

Read checks
~~~~~~~~~~~

A word with ``acc`` = 1 is checked in this order, and is not accumulated if a check fails.
``fwd`` is obeyed whatever the checks say.

===== ============================================================================= =======
Order Condition                                                                     ERR bit
===== ============================================================================= =======
1     ``ctx >= N_CTX`` or ``ctx < cfg_wr_ctx`` (not a rebuild context)              5
2     ``open`` = 0 and the context holds no rebuild (free, its codeword leaving, or  6
      a write page)
3     ``open`` = 0 and the word's chunk is already in                               7
===== ============================================================================= =======

An open word on a context that is free opens it: the bitmap is cleared and the word is
accumulated. An open word on a context whose codeword is leaving opens it at once, like a
free one. Its words are accumulated once the engine has read the last word of the old
codeword, which keeps its own slot tag, so no read-port cycle is lost. An open word on a
context that is still accumulating abandons that rebuild: the input is held while the
context's banks and state are cleared (256 cycles). ERR bit 8 is set, and the word is
then checked again and, if it passes, opens the context as new. An ABORT of the context
during that clear has no further effect.

An open word on a context that still holds an open write page (``cfg_wr_ctx`` has made it a
rebuild context since the page opened) waits, with the read input held, until the page's
last data word has been accepted or the context is aborted; it also waits while that last
word is still on its way from the write input to the context's engine (for instance behind
a ``ch_wr_ready`` held at 0). It then opens the context like one whose codeword is
leaving.

Contexts
--------

A slice has ``N_CTX`` contexts of 4 KiB, each two 256 x 64 banks. Contexts below
``cfg_wr_ctx`` serve write pages, the others rebuilds. The kind is checked against the
value of ``cfg_wr_ctx`` at the moment of each check. A change of ``cfg_wr_ctx`` does not
change a busy context, but the next sector or word that names it is checked by the new
value, so a write page in a context that has become a rebuild context gets no further
sector (ERR bit 1) until it is aborted.

A free context holds zeros. After ``rst_n`` each slice clears all banks (256 cycles) before
its ports take a transfer. Each ABORT during it lengthens it by up to 256 cycles. An abort
(register ABORT) makes a context free and clears its banks. A write-side abort waits for
the end of a sector in progress in that context and for its parity to leave, a read-side
abort for the end of a codeword leaving it. While a context's banks are cleared,
a word for it is held at the slice's input, and the other contexts go on.

Resets
------

=========== ========== ========================== =====================================
Reset       Domain     Minimum length             Clears
=========== ========== ========================== =====================================
``rst_n``   ``clk``    3 ``pclk`` periods (30 ns)  Every ``clk`` register, then the banks
``presetn`` ``pclk``   2 ``pclk`` periods (20 ns)  The APB bridge
=========== ========== ========================== =====================================

``rst_n`` alone clears the register file, the rotation tables, every context and pipeline,
and starts the bank clear. The APB bridge keeps running. While the core is in reset the
bridge ends every access with ``apb_pslverr`` = 1, ``apb_prdata`` = 0 and no effect. The
first access whose setup phase starts after the core's reset has been seen released in the
``pclk`` domain (3 ``pclk`` edges after ``rst_n`` rises, with ``clk`` running; the core
stays in reset while ``clk`` is stopped) is served normally. An access that was already crossing when ``rst_n`` fell
either completes with its data or ends with ``apb_pslverr`` = 1; it never returns wrong
data and never writes a wrong register or value.

``presetn`` alone clears the bridge and drops an access in flight. The core keeps running.
A write that had already been handed to the core may still take effect. After its own
reset the register file serves a request only once it has seen the request low.

While ``rst_n`` or the bank clear is active, ``host_wr_ready``, ``ch_rd_ready``,
``host_rd_valid`` and ``ch_wr_valid`` are 0, and while ``presetn`` is active ``apb_pready``
is 0. Each falls in the same instant as its reset, so no transfer completes at or after the
first edge of a reset. With both resets asserted together, both sides clear independently.

Registers
---------

Registers are 32 bits wide. Unlisted addresses (0x140 and above, and the gaps below) read
0 and end with ``apb_pslverr`` = 1; a write to them has no effect. A write to a read-only
register is ignored and ends without an error. Writes honour ``apb_pstrb``. A read clears
nothing. Bits outside the listed fields read 0 and ignore writes. ``k`` is a channel, 0 to
7.

=============== ================== ====== ===================================================
Address         Name               Access Fields
=============== ================== ====== ===================================================
0x000           ID                 RO     ``[31:16]`` 0x5650, ``[15:8]`` N_CTX, ``[7:0]`` 1
0x004           CFG                RW     ``[2:0]`` wr_ctx, reset N_CTX - 2
0x008           IRQ_EN             RW     ``[7:0]`` interrupt enable per channel, reset 0xFF
0x00C           IRQ_STATUS         RO     ``[7:0]`` channel k has an ERR bit set
0x010           ABORT              WO     ``[2:0]`` context, ``[6:4]`` channel; reads 0;
                                          a context at or above ``N_CTX`` is ignored
0x014           STATUS             RO     ``[7:0]`` channel k is clearing banks after
                                          ``rst_n``, an abort or an abandoning open (a
                                          readout does not count)
0x040 + 4k      ERR k              W1C    Sticky error bits of channel k, below
0x060 + 4k      CRC_ERRORS k       RW     ``[15:0]`` CRC-32 mismatches, saturating; a
                                          write with byte 0 or 1 enabled clears it
0x080 + 4k      BUSY k             RO     ``[N_CTX-1:0]`` contexts of channel k that hold
                                          a page or rebuild, whose parity or rebuilt
                                          codeword has not all left, or whose abort or
                                          bank clear is pending
0x100 + 8k + 4w ROT k, w           RW     ``[4i+3:4i]`` parity slot of page ``8w+i``,
                                          ``w`` 0 or 1; reset: the entry equals ``8w+i``
=============== ================== ====== ===================================================

ERR bits, one register per channel, each set by its slice's ``sts_event`` pulse and cleared
by writing 1:

=== ====================================================================
Bit Event
=== ====================================================================
0   Write sector names a context at or beyond N_CTX
1   Write sector names a rebuild context
2   Write sector names a busy context (first sector) or one busy with another page
3   Write sector names a context that is not open
4   ``last`` came with a beat other than a sector's 256th, or not with the 256th
5   Accumulated word names a context outside the rebuild range
6   Accumulated word names a context that is not open
7   Accumulated word's chunk is already in
8   A rebuild was abandoned by a new open
9   A sector's CRC-32 did not match
=== ====================================================================

``apb_irq`` is 1 while any channel has an ERR bit set and its IRQ_EN bit is 1.

An access takes several ``pclk`` cycles: the request crosses into the ``clk`` domain, is
served there, and its acknowledgement crosses back. Accesses are served one at a time in the
order they are made. A write to ROT takes effect for every page first accepted after the
write's ``apb_pready``. A write to CFG takes effect for every check made after it. Pages and
checks during the access may see the old or the new value.

Latency and throughput
----------------------

Without contention a write beat reaches its channel port 9 cycles after it is accepted at
the host port, and a good read word reaches the host port 9 cycles after it is accepted at
the channel port. The limit of the requirements is 10 each way. Latency is counted in
``clk`` edges from the edge that accepts the beat (a read pair's even word) to the edge
that transfers its even word on ``ch_wr`` (the pair on ``host_rd``).
