Top clock: the slices' registers against the top's
====================================================

Layouts of commit 6a0e55e
-------------------------

The tree is the tree builder's, built for skew alone (``-no_timing``) with no skew spent on
purpose (``-max_skew 0``), so that repair keeps it; each slice's ``clk`` pin keeps the
leaf buffer that the builder gives it. The slice's views give, for each pin, the earliest
and latest clock arrival at the registers behind it and the mean over its flip-flops; the
top finds its own registers beyond each slice pin and delays each slice with buffers of the
tree's kind, then buffer flavours, until its flip-flops come with the top's as far as that
keeps every pair across its pins within 25 ps (``flow/vpf_top/clock_balance.tcl``). The
clock stage does this on estimated wires, the route stage again on the extraction before
its repair. Where the estimate put the slices on the routed layout (``eco`` stage's log):
-5.5 to +4.7 ps from their settings, least pairs 17.7 to 25.6 ps.

``make flat-clocks`` on the clean clone's layouts, in ps:

======================= =============== ===============
Figure                  SS              FF
======================= =============== ===============
Spread, all registers   62.4            46.5
Spread across pins      55.4            41.4
Worst pair across pins  34.0 (slice 4)  21.3 (slice 4)
Other slices' pairs     17.5 to 26.1    11.3 to 18.8
Top port registers from 29.8            19.3
their mean (bound 30)
======================= =============== ===============

The check fails at SS on slice 4: its ``sts_clearing`` register against the collector's
``g_channel[4].sts_stage1[10]``, 34.0 ps apart. The top's registers across slice 4's pins
spread from the collector's status stage, early, to the gated leaf registers, late, so
widely that the balance's estimate put the least pair it could reach at 25.6 ps; flat
timing reads it 8 ps wider. Against commit 824ab61 the worst pair fell from 58.6 to 34.0 ps
at SS and from 40.4 to 21.3 ps at FF, and the top's own registers spread over 62.4 ps
against 76.9. Tried and dropped on the way, each on a rebuilt layout of this tree: moving a
slice's pin up the tree hung it on far nets whose long wires slowed every register under
them (the top's registers then came 230 ps later); centring each slice on the pairs alone
met the pair bound at SS (26.2 ps) but made the slices' registers come 11 ps after the
top's on average, and flat timing then missed host write inputs by 6.5 ps.

Earlier layouts
---------------

Flat, the slices' registers came 62 ps after the top's at SS in the layout of commit
a18acac (``runs/flat_timing.rst`` of that commit), and the top needed chains of hold
buffers on every path into the slices. The causes, found in this order:

1. The slice's views were written from an extraction that was never handed to the timer,
   so every arc lacked its wires. The SS view gave the slice's registers an insertion of
   183 ps (``max_clock_tree_path``) where the slice's own routed timing gives 259 ps, and its
   ``clk`` to ``hs_rd_valid`` 310 ps where flat timing read 463 ps. The views now time on
   the extracted wires (commit b4b188a), and the view session writes the mean arrival at the
   slice's registers beside each Liberty file (``vpf_slice_SS.insertion``, 254.2 ps).
2. The tree builder counts the view's insertion delay, which is still its own, so the top's
   clock stage hangs each slice's ``clk`` pin on a buffer of its own and tries it one to four
   buffer levels up the tree, keeping the level where the slice's registers (pin arrival plus
   the measured insertion) come closest to the top's mean (``flow/vpf_top/clock_balance.tcl``).
3. That stage times on estimated wires. In one layout the extracted top then put the slices
   53 ps late, in another close to the estimate, so the top's ECO stage measures the
   lateness again on the extracted layout and moves a slice on when it is more than half a
   level (10 ps) late.

Figures of ``make flat-clocks`` (``tests/flat_clocks.tcl``), mean late-and-early midpoint of
the slice's 422 registers on its boundary against the 923 top registers they talk to:

======================== ===================== =====================
Slices' registers         a18acac, SS / FF      664f46e, SS / FF
======================== ===================== =====================
Against the top's         +40 to +73 ps /       -36 to -2 ps /
registers beyond          +26 to +45 ps         -17 to +4 ps
Worst pair across the     99.9 ps / 65.6 ps     54.7 ps / 28.3 ps
boundary (bound 30 ps)
Spread, whole block       129.4 ps / 86.2 ps    76.2 ps / 49.7 ps
======================== ===================== =====================

In the layout of commit 824ab61 the worst pair is 58.6 ps at SS and 40.4 ps at FF, and the
spread over the whole block 76.9 ps and 56.7 ps. The slices now come slightly early, and
the balance only moves a slice earlier: a slice that is early stays where the clock stage
put it. Both corners are over the 30 ps that the plan's budgets assume, so ``make
flat-clocks`` fails and stands in the pending list. Flat setup and hold across the
boundaries are met in both modes at both corners in commit a8726af; in 824ab61 two paths
miss setup at SS (``runs/flat_timing.rst``).

Hold buffers
------------

Counted in the final netlists by the first cell that each chain of hold buffers reaches:

================================= =========== ===========
Hold buffers (HB cells)           Slice       Top
================================= =========== ===========
a18acac                           2,715       10,358
664f46e                           2,853       7,332
into scan inputs (shift mode)     1,244       759
into registers' D pins            331         2,779
through logic into registers      681         1,646
into output ports                 571         2,081
into SRAM pins or slice pins      26          67
================================= =========== ===========

The scan hops need them because neighbouring flip-flops of a chain sit on different leaves
of the tree. The slice's inputs need them because its budget gives them a minimum delay of
0 ps outside, and its channel outputs because they hold 30 ps longer than the codec needs.
The top's port paths need them against the codec's and the host's zero hold time, and the
paths into the slices against the slices' registers that still come early.
