Cagliari-VPF design plan
========================

Cagliari-VPF is the vertical-parity page formatter of an eight-channel SSD controller. It
takes 4 KiB host sectors, checks their CRC-32, deals their 512-byte chunks across the 16
codeword slots of a four-plane page and adds one parity slot, the XOR of the other fifteen.
On read it forwards good codewords and rebuilds a codeword that its decoder failed from the
fifteen siblings. The block runs at 1.40 GHz (714 ps) at SS, 0.63 V, 100 C on ASAP7. This
page is the specification: data formats, units and pipelines, clocking, resets, floorplan and
budgets. The ports and registers are in the interface description.

Levels and units
----------------

The block has two levels. ``vpf_slice`` serves one channel and is hardened once; ``vpf_top``
places it eight times as ``g_channel[0].u_slice`` to ``g_channel[7].u_slice``, slice ``k``
serving channel ``k``. The sizing parameter ``N_CTX`` (contexts per slice, planned 6, accepted
3 to 7) is in ``vpf_pkg``. A slice has ``2 * N_CTX`` SRAMs, so the planned block has 96.

============================ ======================================================================
Slice unit                   Function
============================ ======================================================================
``vpf_slice_wr_in``          West write port register and skid buffer
``vpf_crc64``                CRC-32 over one 64-bit word per cycle, one sector at a time
``vpf_dealer``               Sector checks, chunk counters, slot and offset tags
``vpf_ctx_table``            Context state, read checks, bitmaps, protocol errors, aborts
``vpf_parity_rmw``           One per context with its two banks: read, forward, XOR, write back,
                             read-and-clear readout, bank clear
``vpf_slice_wr_out``         Data delay stages, parity readout mux, east write port register
``vpf_slice_rd_in``          East read port register and skid buffer
``vpf_slice_rd_out``         Forward or rebuilt readout mux, west read port register
``vpf_skid_buffer``          Input port register and skid buffer of ``vpf_slice_wr_in`` and
                             ``vpf_slice_rd_in``
``vpf_out_buffer``           Output port register and skid buffer of ``vpf_slice_wr_out`` and
                             ``vpf_slice_rd_out``
============================ ======================================================================

============================ ======================================================================
Top unit                     Function
============================ ======================================================================
``vpf_host_wr``              Host write port register and skid buffer, per-channel beat count,
                             rotation lookup on a page's first beat
``vpf_distributor``          Per-channel credits, north and south broadcast pipelines
``vpf_dist_leaf``            Per-channel beat FIFO, 128-to-64 split, drives ``hs_wr``
``vpf_coll_leaf``            Takes ``hs_rd``, packs pairs into beats, pushes them up the spine
``vpf_collector``            Per-channel centre FIFOs, round-robin arbiter, host read port
``vpf_rot_table``            8 channels x 16 entries x 4 bits
``vpf_apb_bridge``           APB4 slave in the ``pclk`` domain
``vpf_regfile``              Registers in the ``clk`` domain
============================ ======================================================================

Wrappers keep cells of the kit out of the units: ``vpf_sram_256x64`` (``fakeram_256x64``),
``vpf_clock_gate`` (``ICGx1_ASAP7_75t_R``, test enable from ``scan_en``), ``vpf_sync`` (two
flip-flops) and ``vpf_reset_sync``.

Data formats
------------

A word is 64 bits and a chunk 64 words (512 bytes). A sector and a codeword payload are 512
words (4 KiB, eight chunks). A page has 16 codeword slots. One of them, ``P``, carries the
parity and is taken from the rotation table by page number. The other 15 carry data, so a
page holds 15 host sectors, 120 chunks.

The ``g``-th chunk of a page (``g = 8 * sector + chunk``, 0 to 119) goes to data slot
``g mod 15`` in slot order, skipping ``P``, at chunk position ``g div 15``. Its words update
parity offsets ``64 * (g div 15) + word``. Each offset of the parity is the XOR of exactly
15 words, one from each data slot.

Streams move aligned word pairs. Because a stream switches codeword only at pair
boundaries, the bank (``offset[0]``) alternates on every accepted word of any context.

Write pipeline of a slice
-------------------------

======= ================ ==============================================================
Stage   Register         Work ahead of the register
======= ================ ==============================================================
W1      west port        ``hs_wr`` capture, skid buffer (registered ``hs_wr_ready``)
W2      bus              Sector checks, tags from the context's counters, CRC update
W3      delay 1          CRC compare on word 511, context's engine reads its bank
W4      delay 2          Error flag joined to word 511
W5      east port        Mux: data from W4, or the parity readout
======= ================ ==============================================================

W2 is the write bus. Its word goes to the engine of its context, which drives its bank's
address from the bus in the same cycle, and it moves on through W3 and W4 to the east port.
The parity readout of an engine has the same depth from its first read to the east port as
a data word from W2, so a page's first parity word follows its last data word in the next
cycle and the next page's first word follows the last parity word in the next cycle.

A word stays in W2 while the engine of its context is reading out or clearing, or while its
hold buffer is full. The east port register is followed by a skid buffer, so
``ch_wr_ready`` reaches no further than one register.

Read pipeline of a slice
------------------------

======= ================ ==============================================================
Stage   Register         Work ahead of the register
======= ================ ==============================================================
R1      east port        ``ch_rd`` capture, skid buffer (registered ``ch_rd_ready``)
R2      bus              Read checks, bitmap lookup; the engine reads its bank
R3      west port        Mux: forwarded word from R2, or a rebuilt readout word
======= ================ ==============================================================

While a rebuilt codeword leaves, the read mux belongs to it from a pair boundary until its
512th word, and R1 and R2 hold. ``hs_rd_ready`` reaches only the west port's skid buffer.

Parity engine
-------------

``vpf_parity_rmw`` serves one context. It holds the context's two banks (bank =
``offset[0]``, address = ``offset[8:1]``). Each operation reads a bank word, XORs the input
into it (accumulate) or keeps it (readout), and writes the result, or zero for a readout,
back to the same address.

======= ======================================================================
Edge    Step
======= ======================================================================
t       The bank samples the read address, from the bus or from the engine
t+1     Bank output registered, with forward flags computed a cycle earlier
t+2     XOR result registered in the write-back register
t+3     The bank samples the write-back
======= ======================================================================

A read at ``t`` misses writes committed at ``t+1`` and ``t+2``, those of the operations read
at ``t-2`` and ``t-1``. Both are compared by offset and forwarded, the newer one first. The
write-back delay is 3, odd, so while words arrive every cycle and alternate banks, a read and
a write-back never meet in one bank. After an idle input cycle they can: the write-back then
wins and the word waits one cycle in the engine's two-word hold buffer, while a word for the
other bank may be read first. The bus does not wait for it. Assertions in the engine fail if
a read and a write meet in one bank or the hold buffer overflows.

A readout starts when the context is complete: after the page's last data word, or the
rebuild's 120th chunk. The engine reads and clears offsets 0 to 511 in order, one a cycle,
and issues a read only while fewer than four words are in flight or waiting in its 4-word
readout buffer. The readout word leaves from the buffer, or straight from the bank output
register when the buffer is empty, so a stalled receiver loses no word. While a rebuilt
codeword's reads are issued, the engine may take the first pair of the next rebuild in the
same context into its hold buffer and reads it after the last readout read, so reusing a
context costs no read-port cycle. A write word for an engine that is reading out waits in
W2 instead, which costs nothing because the write port is busy with the parity.

Each engine drives its readout word onto one of two shared 64-bit buses, the parity bus to
W5 or the rebuilt bus to R3, by AND-OR with a one-hot select that only the engine owning
that port holds, so the middle band carries the buses once and not one word per engine. A bank clear writes
zero to both banks at addresses 0 to 255, one address a cycle.

Top pipelines
-------------

Host to channel: host port register (1), north or south spine stages (2), leaf FIFO (1),
then the slice's W1 to W5 (5): 9 cycles. The distributor keeps a credit counter for each
channel, equal to the free entries of its leaf FIFO (4 beats). A beat leaves the host stage
only if its channel has a credit, so no ready travels the spine. A leaf returns a credit when
a beat leaves its FIFO; the credit takes two cycles back up the spine.

Channel to host: the slice's R1 to R3 (3), pair wait (1), leaf beat register (1), spine
stages (2), centre FIFO and arbiter (1), host port register (1): 9 cycles. Each leaf sends a
beat up its own link only with a credit of its centre FIFO (4 beats). The arbiter takes the
channels in turn, among beats that are already at the centre.

Clocking
--------

======== ========== ================= ==================================================
Clock    Period     Source            Registers
======== ========== ================= ==================================================
``clk``  714 ps     west edge, middle All of the core, every slice, the SRAMs
``pclk`` 10 ns      north edge        APB bridge
======== ========== ================= ==================================================

The clocks are asynchronous. The only paths between them are the request and
acknowledgement of the APB handshake, each through ``vpf_sync``, the held address, data and
read data, which are stable while the other side samples them, and the core's synchronized
reset, which crosses into ``pclk`` through ``vpf_sync``. The SDC bounds each by
``set_max_delay`` of one ``clk`` period. In scan shift both clocks run at 10 ns.

Clock gates
~~~~~~~~~~~

``vpf_clock_gate`` takes the functional enable ORed with its domain's synchronized reset, so
every register behind a gate sees its reset, and ``scan_en`` as test enable. Gates serve wide
registers that load rarely: the rotation table entries, the leaf and centre FIFO entries, and
the readout buffer entries.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through ``vpf_reset_sync``
in their own domain, whose two flip-flops have asynchronous resets. Every other register has
a synchronous reset, because no ASAP7 scan flip-flop has an asynchronous one, or no reset at
all where it holds data that is only read after a valid flag. ``test_mode`` = 1 holds the
synchronized resets inactive. Each slice synchronizes ``rst_n`` itself.

The minimum length of ``rst_n`` is 3 ``pclk`` periods. In that time the synchronized core
reset reaches every synchronous register (two ``clk`` edges), the clock gates' latches open
with it, and it crosses into ``pclk`` (two ``pclk`` edges and one of margin), so the bridge
knows of it before the reset ends. The minimum length of ``presetn`` is 2 ``pclk`` periods,
long enough for the bridge's registers and its request flag to be cleared. The bank clear
(256 cycles) follows ``rst_n`` and is not part of it.

Errors and misuse
-----------------

A misused write sector is accepted and dropped, and a misused accumulated word is not
accumulated. Each sets a sticky bit in ERR and raises ``apb_irq`` where enabled. The checks
and their order are given in the interface description. An abort (register ABORT, or an open
word on a context that is still accumulating) is the only way to free a context that will
never complete.

Latency budget
--------------

============================================= =======================
Path                                          Cycles
============================================= =======================
Host port to channel port                     1 + 2 + 1 + 5 = 9
Channel port to host port                     3 + 1 + 1 + 2 + 1 + 1 = 9
Limit of the requirements                     10
============================================= =======================

Timing plan
-----------

The SRAM's clock to output is 218 ps (240 ps with the 10% derate of a typical-only view),
its setup and hold 50 ps. The bank output is registered before the XOR, and the write-back
is registered before the bank. The bus address reaches the bank through one 4-to-1 mux.
CRC-32 over 64 bits is about seven levels of XOR2 in one cycle, registered on both sides.
Port registers sit within a few cells of their pins: host ports have 357 ps of the cycle
left, channel ports 428 ps. Every port of either level has a buffer beside its pin (BUFx2 for
an input, BUFx4 for an output) and nothing else on the net to the pin, so that a level's
timing view describes the pin as it is. The slice's port registers are fenced beside their
edge, and its budgets leave it only what they need:

=========================================== ============ =============
Slice ports                                 Inside       Outside
=========================================== ============ =============
Data inputs (``hs_wr_*``, ``ch_rd_*``)      234 ps       480 ps
Data outputs (``hs_rd_*``, ``ch_wr_*``)     274 ps       440 ps
Handshakes, ``cfg_*``, ``sts_*``            314 ps       400 ps
=========================================== ============ =============

An input keeps its buffer, a short wire, a skid buffer's mux, the hold buffers that a minimum
delay of 0 needs at FF and the register's setup. An output keeps its clock to output and its
buffer, and on the east edge the hold buffers for 30 ps of extra hold. A ready enables every
register of its port (about 80), and a valid or ready output passes the reset gate of the one
reset synchronizer, so handshakes keep more. The channel outputs hold 30 ps longer than the
codec's zero hold time needs, which allows the whole block's clock to spread by 30 ps across
the slice boundary.

Floorplan
---------

The slice is 174.6 um wide and 112.1 um tall. Its height is two SRAM rows of 42 um and a
middle band of 28 um, and its width makes the core area the cell area with scan flip-flops
and the macro area over 0.63. The SRAMs (16.72 x 42 um, pins on M4 along one long edge)
stand in a north and a south row in bank pairs, bank 0 mirrored with its pins east and bank
1 unmirrored with its pins west, facing each other across a 12 um channel that holds the
context's engine. The SRAMs block M1 to M4, so every east-west wire runs in the band: the
write bus, the read bus, the two readout buses and the read port's head, about 390 signals.
The band was planned at 16 um and widened to 28 um from the global-route overflow (see the
run records). The west part holds the write input, CRC, dealer, context table and read
output. The rows stop 10 um short of the east edge, which leaves a strip for the ``ch_*``
pins and port registers. ``hs_*``, ``cfg_*``, ``sts_*`` and scan pins are on the west edge,
``clk`` at its middle.

The top is 320 um wide and 959 um tall, an aspect of 3.0. The slices form one column against
the east edge, slice 0 at the north, with channels of 8.9 um between them (8 um rounded up
to the slice pins' track grid) and a 4 um strip at the east edge. The spine west of them is
141 um wide, so that the outline stays three times taller than wide. Host ports and ``clk``
sit at the middle of the west edge, with the distributor's credits, the collector's
arbiter, the rotation tables and the register file. The APB pins are on the north edge, and
the APB bridge sits beside the register file: its held request must reach the register file
within one ``clk`` period, and the APB pins' 4.5 ns budget takes the long wire instead.
Each channel's leaves are fenced beside its slice's west edge, and each half's second spine
stage midway along the half.

Slices route on M1 to M5, the top on M1 to M7, and M8 and M9 carry power only. The slice's
grid has rails on M1 and M2 and M5 straps over everything, the SRAMs included, a VDD and VSS
pair of 0.12 um straps every 2.7 um. Its supply pins are on M5. The top's mesh on M8 and M9
drops to every slice M5 strap it crosses. The M8 straps (0.83 um) repeat with the slices,
33 pairs to a slice pitch of 120.96 um, so every slice sees the same straps: a VDD strap
0.4 um inside its south edge and another just inside its north edge, beside the SRAM rows
that draw most of its current. Long M8 straps stand 1 um apart. The M9 straps are 2 um
wide, a pair every 6 um. M8 and M9 are thin and at most 2 um wide. Each via stack from M5
to M8 has eight rows of cuts, which keeps its M6 pad (0.60 um) within M6's largest width of
0.64 um and each V7 cut inside the M7 pad below it. Such a stack has nearly three times
the resistance of one over a full 1.6 um strap, so the M8 straps are about half as wide
and 33 pairs stand where 22 pairs of 1.6 um straps stood, which gives half as many stacks
again.

Power enters through bump pads on M9, 16 um square. Each rail's pads stand on a 40 um grid,
the closest that a rail's bumps may be, and the VSS grid is offset from the VDD grid by half
a pitch in both directions. The static IR drop of 3% is shared out as 0.75% to the slice
and 2.25% to the top. The top's check feeds each rail on its M9 straps under its own pads,
and the slice's check feeds it at the top's via stacks from M8 down to its M5 straps, as
placed over slice 1.

The clock enters at the middle of the west edge. A root buffer beside ``clk`` drives three
BUFx24 in a column 35 um west of the slices, level with ``clk``. Two of them start the
trunk's branches north and south, which split at the mean height of each half of the
slices, and again, until they reach a tap level with each slice, with a buffer at most
every 120 um. Every tap is then as far from the root along the trunk as any other, about
525 um and eight buffers. The third drives the starts of the host's and the APB region's
runs, which are as long as the branches, go on past their tap and come back, and have a
buffer at most every 80 um. Each branch and run starts at a buffer of its own, since one
buffer driving both 80 um branch runs gave the next trunk buffer 69.8 ps of clock slew at
SS, and runs with buffers 100 to 118 um apart read up to 67 ps. The trunk
routes on M6 and M7. A slice's ``clk`` pin hangs on its tap. The top's registers across the
slice's pins, their clock gates and every other register of the top nearest that tap hang
below a root buffer of their own, below which the tree builder makes one tree for each clock
gate and then one for each root, for skew alone (``-no_timing``, ``-max_skew 0``), so that
timing repair keeps them, and with at most 55 ps of slew over the whole tree. The
builder holds that slew only at registers, so every one of these trees has its buffers at
most 60 um apart: a run of 100 um from one buffer below a clock gate had read 75.5 ps at
SS, and the first buffer of slice 0's tree, driving 203 um of wire to buffers 110 um away,
72.3 ps. SRAM clock pins hang on the slice's register tree.

The slice's views give, for each of its pins, the earliest and latest clock arrival at the
registers behind it, and the mean over all its flip-flops (``vpf_slice_SS.insertion``): the
west pins' registers come at about 216 to 227 ps, the east pins' at 236 to 247 ps. The top
finds, for each slice pin, its own registers beyond it; across each pin the slice's
registers and the top's stand apart by a range of amounts, whose union bounds the pair
farthest apart across the slice's pins. Each slice is delayed so that its registers as a
whole come with the top's registers (the flat design's port budgets count from the mean
over all of them), as far as that keeps every pair within 25 ps, 5 ps inside the 30 ps
bound for the estimate's error; where no delay does, the union is centred. The east pins
meet only the top's ports. Delay buffers set a slice to within about 11 ps, and the
flavour (RVT, LVT, SLVT) of the buffers that serve the slice alone then sets it finer. The
clock stage balances on estimated wires; the route stage measures again on the extracted
layout, changes the delay buffers where a slice is 10 ps or more off and the flavours
where that brings it closer, routes the changed clock nets and only then repairs timing
on the extraction. Moving a slice's pin up the tree instead hung it on nets high in the
tree, whose long wires slowed every register under them.

Each local tree is delayed at its root by buffers of the tree's kind, about 22 ps each at
SS, until its registers across the slice's pins come with the latest slice's registers;
below the host tap the host ports' registers set it, since the port budgets count from the
mean arrival. The route stage measures the local trees and the slices again on the
extraction and sets them again before its repair.

On-chip variation takes 5% of each path's clock that the launching and capturing registers
do not share, late on one side and early on the other. Below the trunk, the top's registers
across a slice's pins share on average 53 to 56% of their clock path with the slice's
registers, where the tree builder's single tree of release 1.0 gave 25 to 48%. In the layout
of commit 04b55c2 every pair of registers across a slice's pins is within 30 ps: 22.2 ps at
SS and 23.9 ps at FF, and 25.7 and 28.8 ps after the kit update's ECO (``make flat-clocks``,
``make flat-eco-clocks``, ``runs/top_clock.rst``). The port paths see the
whole insertion delay as variation, since their budgets count from a reference register and
share no clock path with it, so the trunk is kept fast: BUFx12 every 85 um put the taps
about 30 ps later at SS.

Flat timing counts a port's budget from the register nearest the mean clock arrival over
every flip-flop, the slices' included, and the top's constraints count from the mean over
the top's own. The slices' flip-flops come about 10 ps after the top's, so the flat
reference lies 7.4 ps later at SS (609.3 against 601.9 ps on the layout of commit 1e54ece),
and each input has that much less time flat than at the top. The top's ECO stage and the
kit update's repair therefore time the inputs of ``clk`` 8 ps later than the constraints
do, so that their repair meets both readings. The flow cannot take the figure from its own
timer, whose extraction puts the top's mean at 586.3 ps, while the slices' views give
their insertion as 242.0 ps, where flat timing reads 248 to 250 ps.

Every SDC limits transitions: 320 ps on data, the top of the standard cells' tables, so that
no delay is extrapolated, and 71 ps on the clock paths of ``clk`` and ``pclk`` in both modes,
10% of ``clk``'s period. The 10 ns clocks keep 71 ps, since 10% of their period lies beyond
the tables. The tree builder aims below the clock limit, and the project's clock measure
reads the slew at every pin of each clock's network at both corners in both modes, on
openroad's extraction of the final DEF with the kit's via resistance. The flow's own stages
judge clock slew on laypnr's parasitics, which read long clock wires on M6 and M7 5 to 8 ps
lower, so the trunk and the trees keep their buffers close, as above. On the layout of
commit 02fddfb the worst clock pin reads 60.5 ps at SS, and 62.2 ps after the kit update's
ECO.

The pins of each level stand in a committed pin order (edge, layer and order of every port,
by interface), which the floorplan scripts read and the project's pin check compares with
the final layout. The channels' ports lie on the east edge in channel order, slice 0 at the
north, each channel level with its slice's pins.

Scan
----

Every flip-flop but the synchronizers' is a scan flip-flop. A slice has 8 chains and the top
6, balanced and stitched by placement, with lockup latches where a chain changes clock.
Clock gates take ``scan_en`` as test enable. A slice's chains lie in eight bands across
the slice, chain 0 in the south: each runs east along the north half of its band and back
west along the south half, so that both its ends lie at the west edge beside the scan pins.
Cut into columns instead, the chains of the east columns ended 150 um from their pins, and
the slice's ``clk`` to ``scan_out`` took up to 611 ps of the 714 ps that the top's
functional mode gives a scan output.

Late kit update
---------------

The kit update bans every SLVT XOR2 and XNOR2 cell and every cell below x1 drive in all
Vts, and raises the ground and coupling capacitance of M1 to M7 by 10%. It is applied by
ECO to the signed-off databases, and the 63% utilization is the room for it. The banned
cells are found by rule from the kit's Liberty cell names (``make kit``): 248 cells, of which
61 are SRAM-Vt cells that the flow never reads. Physical-only cells (fillers, taps and
decaps) have no Liberty entry and no drive, so the rule does not reach them; ``FILLERxp5``,
the only one-site filler, stays in use, since without it fill would leave gaps.

Each banned cell becomes the smallest allowed cell of the same function in its own Vt, an
SLVT XOR2 or XNOR2 the LVT cell of the same size, and a function that the kit has only below
x1 a small decomposition into allowed cells (``flow/eco/replacements.tsv``, each proved by the
equivalence checker). Counted from the kit's cell areas, the swap adds 858 um2 to the slice's
16,908 banned cells, 4.4% of its core, which takes its utilization from 66.0% to about 70.4%,
and 793 um2 to the top's 26,102 (0.3% of its core). The ECO moves no slice outline, pin or
macro.
