Slice sign-off, fourth whole run (release candidate)
====================================================

Every setup and hold slack and every power figure in this record is an estimate. It rests on
the SRAM's only timing view, which is at typical conditions and whose delays the
constraints derate by 10% (late x1.10, early x0.90) at every corner.

The slice of commit 6a0e55e from a clean clone with an empty build folder, as ``make
signoff`` builds it: the RTL with the open that waits on the write bus (commit 291e872,
``doc/review.rst`` DR-5), its scan chains in eight bands that end at the west edge (commit
7111e64), and the ECO stage that mends hold and setup by threshold voltage (commits bc5c196
and 5de5a3a). ``make signoff`` ran ``signoff run signoff/vpf_slice.toml -j 8 --record``::

    SIGNOFF PASS vpf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== =================== =========================================
Figure                          824ab61             6a0e55e
=============================== =================== =========================================
Setup slack, func, SS            +2.6 ps             +5.6 ps (``hs_wr_crc[12]`` into its port
                                                     register)
Hold slack, FF                   +4.7 ps             +1.1 ps (an input into its port register)
Clock latency, SS                246 ps              235 ps
Clock skew / port skew, SS       33.6 ps / 18.5 ps   35.2 ps / 15.1 ps
Clock slew at the pins           30.3 ps             29.3 ps
Static drop, VDD / VSS           0.40%               0.26% / 0.43% (limit 0.75%)
Power (TT, ``page_cycles``)      99.7 mW             99.9 mW (SRAMs 82.8 mW)
Cells placed                     28,832              29,005
Utilization, floorplan / final   63.56% / 66.0%      63.56% / 66.38%
SLVT share                       13.1%               14.4% (``make measure-slice``)
Die                              174.9 x 112.1 um    174.8 x 112.05 um (19,586 um2)
Coverage, lines / branches       99.6% / 99.1%       100% / 99.55%
Mutants                          29 of 30, 20 of 20  29 of 30, 20 of 20
DRC (44 of 216 windows)          0                   0
=============================== =================== =========================================

The flow's own timer read setup +3.4 ps and hold +3.1 ps after the ECO stage, which swapped
28 cells to a faster flavour for setup (hold buffers of the east inputs, RVT to LVT: one
gave ``port_data[60]`` 27.9 ps of setup and kept 14.6 ps of hold) and none for hold in this
run. Before these swaps, a run of the same layout signed off at setup +1.1 ps and hold
+0.8 ps (not recorded); one before the hold swap missed hold by 0.4 ps at FF on
``ch_rd_ctx[1]`` into ``u_rd_in.u_skid.port_data[17]``, which repair had left at 1.9 ps on
the flow's timer because a hold buffer would have taken setup under the 5 ps margin.

The surviving mutant (``rtl/vpf_slice.sv:355``, ``in_ready[1]`` of engine 1 held at 1 on
the write bus's ready) is the one of the earlier runs; ``tests/formal`` proves by
k-induction that it cannot change the engine under the pair rule (``make formal``). The
branch left uncovered is ``rtl/vpf_ctx_table.sv:287``.
