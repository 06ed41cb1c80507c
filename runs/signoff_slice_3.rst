Slice sign-off, third whole run
===============================

Every setup and hold slack and every power figure in this record is an estimate. It rests on
the SRAM's only timing view, which is at typical conditions and whose delays the
constraints derate by 10% (late x1.10, early x0.90) at every corner.

The slice with a buffer beside every pin, its port registers fenced by their edge, the
budgets of ``runs/slice_boundary.rst``, routing from M2 and scan_en's tree repaired with the
case analysis lifted, on the layout of commit 824ab61 (the slice's flow and constraints of
commit c115783, the feed points where the top's M8 straps of that commit cross the
slice's M5 straps). ``make signoff-slice`` with ``-j 4``, 19 minutes::

    SIGNOFF PASS vpf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== =================== =====================
Figure                          a18acac             824ab61
=============================== =================== =====================
Setup slack, func, SS            +13.9 ps            +2.6 ps
Hold slack, FF                   +11.2 ps            +4.7 ps (``hs_wr_ctx[1]`` into its port register)
Clock latency, SS                                    246 ps
Clock skew / port skew                               33.6 ps / 18.5 ps
Clock slew at the pins                               30.3 ps
Static drop (worst rail)         0.27%               0.40% (limit 0.75%), fed at 1,950 and 2,015 points
Power                                                99.7 mW (SRAMs 82.8 mW)
Cells placed                     27,415              28,832
Utilization                      65.75%              66.0%
Die                              174.6 x 112.1 um    174.9 x 112.1 um (19,598 um2)
Coverage, lines / branches       99.6% / 99.1%       99.6% / 99.1%
Mutants                          29 of 30, 20 of 20  29 of 30, 20 of 20
DRC (44 of 216 windows)          0                   0
=============================== =================== =====================

Two runs of the same day failed on their way here:

- ``electrical`` failed with 25 pins over the 320 ps slew limit (``rebuffer253/A`` at 488 ps):
  setup repair had rebuffered scan_en's tree behind its port buffer with INVxp67 cells, whose
  slew the flow's timer leaves unchecked while case analysis holds the net. ``-case_ports``
  repairs only the port's own net, so the flow now lifts the case analysis of scan_en and
  test_mode for one repair of their trees (``flow_repair_held_nets``) after each stage's
  setup and hold repair.
- ``drc`` failed with two markers of V0.M1.AUX.3 (a V0 cut inside an M1 wider than itself),
  both inside AOI21xp5 cells, where the router had laid an M1 patch on the cell's pin.
  Routing now starts on M2.

Setup at SS is met by 2.6 ps where the flow's own timer read +6.0 ps: the flow's extraction
hands the timer no couplings. The same layout passed with the feed points of two earlier M8
meshes too: at +0.8 ps (its fill differed) with 1,300 points and a drop of 0.42%, and with
2,665 points and 0.39%. Hold at FF is met by 4.7 ps on an input into its port
register, whose outside minimum of 0 ps is the slice's own assumption; inside the slice
hold is met by more (flat timing gives the figure by class). The surviving mutant is the one
of the earlier runs, argued unreachable from the pair rule and not proved.
