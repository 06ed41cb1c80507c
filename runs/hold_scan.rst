Hold buffers, scan order and hold margin
========================================

Every setup and hold slack and every power figure in this record is an estimate. It rests on
the SRAM's only timing view, which is at typical conditions and whose delays the
constraints derate by 10% (late x1.10, early x0.90) at every corner.

Release 1.0 held 2,781 hold buffers in the slice and 5,770 at the top (``make hold-buffers``,
``tests/hold_buffers.py``: every cell that hold repair put in, named ``hold*``, counted by the
first cell past its chain of hold and plain buffers). In the slice 1,289 of them sat on scan
hops: the chains are stitched by place before the tree exists, so neighbouring flip-flops of
a chain mostly sit on different leaves, and each such hop needs the skew between two leaves
as hold at FF in the shift mode. The ECO stages also mended hold by threshold voltage only
below half of the flow's 8 ps margin, and the slice signed off at +1.1 ps of hold at FF on an
input into ``u_rd_in.u_skid``.

Changes
-------

- After the slice's tree, each chain is ordered anew so that the flip-flops of one leaf
  follow one another, and a lockup latch (``DLLx1``, clocked by the leaf before it, open
  while that clock is low) joins each hop that still passes between leaves
  (``flow_scan_order_by_leaf`` in ``flow/lib/scan.tcl``). The scan flush passes on all eight
  chains with the latches (``make scan-slice``: 880 flip-flops a chain, 34 to 118 lockups).
  Equivalence of the layout's netlist runs with the guard against pulses off where the
  chains hold lockup latches, which have no partner in the synthesized netlist and feed
  only scan inputs; the RTL proof keeps it.
- The slice's clocks route on M4 and M5, whose wires cost about the same, so that the
  tree's estimate on M5 is what routing builds.
- The flow's ECO stage and the kit ECO's repair mend hold to the full 8 ps margin, by a
  slower flavour where setup keeps its margin. The flow's ECO stage now routes the nets of
  swapped cells too: the incremental session takes their wires off, and a slice whose ECO
  only swapped flavours was saved with eight open nets.
- The kit ECO keeps the hold delay cells' delay: ``HB2xp67`` to ``HB4xp67`` become chains of
  two to four ``BUFx2``. With one ``BUFx2`` each, the top's host inputs were left 37 ps short
  of hold at FF after the repair stage (``runs/kit_eco.rst``).

Results
-------

Layouts of commit 04b55c2 against release 1.0. Sign-off figures from ``signoff run``
(the slice's whole run, ``--only slack`` at the top); power from sign-off's ``power``
check; cells from the final netlists.

==================================== ===================== =====================
Figure                               Release 1.0           04b55c2
==================================== ===================== =====================
Slice hold buffers                   2,781                 732
  into scan inputs                   1,289                 10
  into SRAM pins                     512                   242
  into registers' D pins             459                   268
  through logic into registers       409                   198
  into output ports                  112                   14
Slice lockup latches                 0                     610
Slice placed cells                   29,030                28,182
Slice cell area, um2                 4,463.2               4,470.0
Slice power, mW                      99.88                 99.96
  of it clock / sequential           4.58 / 10.40          4.23 / 10.89
Slice sign-off setup SS / hold FF    +5.6 / +1.1 ps        +5.7 / +5.6 ps
Top hold buffers                     5,770                 5,167
  into registers' D pins             2,228                 1,510
  into slice pins                    1,661                 2,174
  through logic into registers       722                   903
  into scan inputs                   408                   567
  into output ports                  749                   12
Top sign-off setup SS / hold FF      +8.9 / +10.1 ps       +2.3 / +8.3 ps
Top after the ECO, setup / hold      +10.3 / +10.3 ps      +2.8 / +4.6 ps
==================================== ===================== =====================

The slice's synthesis grew by 267 cells with the transition limits (23,275 against 23,008),
so its outline is 0.54 um wider; the latches and the shallower tree that the clock limit
gives (239 buffers against 315) cost 0.49 mW of sequential power and save 0.36 mW of
clock power. The slice after the ECO has SIGNOFF PASS, 29 checks, in a whole run (setup +2.9 ps, hold
+8.5 ps, 100.98 mW).

What is left
------------

- The slice's hold at FF is +5.6 ps by sign-off (+6.7 ps by the flow's timer), under the
  flow's 8 ps margin, on a channel input into ``u_rd_in.u_skid``: the port register's clock
  comes about 26 ps after the reference register that the port budget counts from, and no
  cell on the path has a slower flavour that keeps setup's 5 ps margin. The top's hold is
  +8.3 ps before the ECO and +4.6 ps after it.
- The top's hold buffers fell by 603 only. Those into slice pins, 2,174, are
  needed by the top's timing through the slices' views, while flat timing reads at least
  60 ps of hold at FF on every path from the top into a slice: the views' hold checks at
  the slice's inputs are more demanding than the slice's registers behind them. This was
  not looked into further.
- The top's chains are ordered by leaf, without lockups between leaves; 567 hold buffers
  sit on its scan hops.
