Top clock tree, route, ECO and GDS
==================================

Every setup and hold slack and every power figure in this record is an estimate. It rests on
the SRAM's only timing view, which is at typical conditions and whose delays the
constraints derate by 10% (late x1.10, early x0.90) at every corner.

Commit b2c451f, ``make gds-top THREADS=8``, from synthesis of the RTL of commit 8142541
(slices in one generate loop) with the slice's views of the routed slice of the same
commit. Each stage from the floorplan took one to three minutes; the whole top, 13.

Floorplan: 319.95 x 958.77 um, aspect 3.00, spine 141.26 um, channels of 8.91 um. The M8
mesh repeats with the slices (pitch 10.996 um), and the north APB pins stand between the
spine's M5 straps. The first routing trial (``runs/route_top_trial.rst``) had shorted two of
them to a VDD strap; this route has no violation.

The views now come from the routed slice with its tree (slice insertion 259 ps at SS), so
the top's tree is deeper than in the trial: the slices' ``clk`` pins see 329 to 372 ps at
SS and 218 to 246 ps at FF, and the top's registers about 585 ps at SS.

============================== ============ ============ ============ ============
Stage                          SS setup     SS hold      FF hold      Cells
============================== ============ ============ ============ ============
Placed                         +27.5 ps                               48,362
Global route                   +16.6 ps                               48,362
Clock tree, repaired           +0.5 ps      +21.9 ps     +8.0 ps      49,832
Routed, extracted              -2.8 ps      +25.7 ps     +9.9 ps      52,810
ECO, routed again              +0.6 ps      +25.7 ps     +9.9 ps      52,817
============================== ============ ============ ============ ============

Global route before detailed routing overflowed by 37 tracks; the detailed router left no
violation, before and after the ECO. Shift mode gives the same hold figures.

The routed layout missed setup on five paths: channel context inputs into slices 0, 2 and
4 and one host CRC input, each behind a chain of hold buffers that the repair at global
route had sized from estimated wires::

    -2.8  ch_rd_ctx[0]     g_channel[0].u_slice/ch_rd_ctx[0]   port buffer, HB1, HB4, HB2

Hold on these paths is set by the skew between the top's registers and the slices' at the
fast corner, where the slices' registers come about 45 ps later than the top's mean; setup
at the slow corner pays for each hold buffer about three times what it buys at FF. The ECO
stage (``flow/lib/eco.tcl``) took out 8 hold buffers, each only while every hold check
through it kept the 8 ps margin at both corners in both modes, and routed the 8 nets again.

Fill put 424,000 decaps and 40,700 fillers in the rows, most of them in the spine's empty
rows; the final database has 517,185 cells, the GDS is 193 MB with the slice's own GDS.
These figures are the flow's timer; sign-off's are in ``runs/signoff_top.rst``.

Final layout
------------

Commit a18acac rebuilt the top with the M8 and M9 pairs twice as dense, scan_en's tree
repaired after the clock tree and at global route, and the shift constraints of commit
00769cd (``make gds-top THREADS=8``, 10 minutes with the slice). The ECO now finds the
failing paths again after each buffer it takes out.

============================== ============ ============ ============ ============
Stage                          SS setup     SS hold      FF hold      Cells
============================== ============ ============ ============ ============
Placed                         +46.4 ps                               48,157
Global route                   +10.4 ps                               48,157
Clock tree, repaired           -0.1 ps                   +7.5 ps      50,668
Routed, extracted              -2.0 ps      +25.2 ps     +10.7 ps     59,027
ECO, routed again              +0.1 ps      +25.2 ps     +10.7 ps     59,072
============================== ============ ============ ============ ============

Global route overflowed by 45 tracks before detailed routing, which left no violation; the
ECO took out 3 hold buffers (on a collector entry, a channel context input and a
``ch_wr_ready`` input) and routed their nets again without violation. The final database
has 522,615 cells with fill and decaps.
