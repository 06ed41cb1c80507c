Static IR drop of the top
=========================

The top's share of the static drop is 2.25% of 0.7 V per rail, and the closure asked for
10% of margin on each rail, at most 2.02%. The grid of commit 34d9c48 gave 2.21% on VDD at
slice 7 and 2.10% on VSS at slice 0 (``runs/signoff_top_4.rst``, before the kit ECO).

Cause
-----

The check draws each slice's whole current (99.87 mW, its own run's power) from the middle
of the slice's M5 supply straps: in the solver's current file every M5 strap of a slice
carries its current to the centre of its shape, where the solver joins the block's pin,
and the slice's M5 straps run the slice's full height. Its worst points are
the slices' pins, at (228.2, 56.2) um in slice 7 and (228.2, 902.6) um in slice 0. The
current of each M5 strap (about 2.2 mA) then flows through the two or three stacks nearest
the middle row and the slice's own 0.12 um M5 between them and that row, 3.9 ohm/um; the
rest of the drop lies in the M9 straps from the nearest pads down to that row and in the
M8 straps that spread it.

The SRAM rows, where the slice draws most of its current, do not enter the check: a grid
made denser over them would not have moved the figure. The drop per slice follows the
distance between its middle row and the nearest pads of each rail. The slice pitch of
120.96 um against three bump pitches of 120 um moves the pads 0.96 um south on each slice
to the north, so the VDD pads lie farthest from slice 7's middle row (13.4 um) and the
VSS pads from slice 0's (13.2 um): these are the two worst points.

Estimates of the same model, floorplan by floorplan, came from OpenROAD's
``analyze_power_grid`` on the floorplan DEF with the check's layer and cut resistances
and each slice at 99.87 mW, the top's own cells at 0 W (they draw 29 mW, mostly in the
spine). On the floorplan of commit 34d9c48 this gave 2.21% and 2.10%, the check's own
figures, and on that of a81a877 2.01% and 1.84%, again the check's. With the slices' M5
made lossless the old grid's VDD drop fell to 0.15%; with M9, M8, the M5 to M8 stacks or
V8 lossless, to 1.56%, 1.76%, 1.67% and 2.13%.

Fix
---

- M9 stands seven pairs to the bump pitch (1.856 um straps, pitch 5.714 um), a VDD strap
  centred under each VDD pad column, so that three straps of a pad's own net run under
  every pad; six pairs of 2 um straps gave some pads two.
- M8 stands 36 pairs to the slice pitch (0.68 um straps, 1 um apart), so that each slice
  M5 strap meets a stack of eight rows every 3.36 um, where 33 pairs of 0.83 um straps gave
  one every 3.67 um. Only one rail can have a strap on its middle row (the two rails'
  middle rows lie 0.13 um apart, their straps 1.68 um). The pitch is 3 nm longer than 1/36
  of the slice pitch, so the straps move 0.108 um north on each slice to the north: over
  slice 7 a VDD strap runs 0.7 um north of the middle row, over slice 0 a VSS strap
  0.2 um south of it.
- The bump array is centred on the die with both rails on their full grid. The old feed
  points left VSS without the row at y = 9.4 um and the column at x = 9.8 um (161 VSS pads
  against 192 VDD pads); both rails now have 192 pads, 4,608 feed points each.
- The slice's feed points are the top's actual stacks over the slice's M5 straps, read from
  the top's DEF, not every crossing of an M8 strap: a strap across the slice's edge has no
  stacks there (pdngen puts none on the 8 nm that one VDD strap overlaps slice 6's south
  edge, PDN-0110).

Estimates of the steps, in the same model. All but the first row fed each M9 point with a
square 2 um wide; the check's squares are as wide as the strap (1.856 um), and on the
floorplan of a81a877 that raised the estimate from 1.84% to the check's 2.01% on VDD and
from 1.82% to 1.84% on VSS. The other rows with 1.856 um straps are low by about as much.

=========================================================== ========= =========
Floorplan                                                   VDD       VSS
=========================================================== ========= =========
Commit 34d9c48 (2 um M9, squares as wide)                   2.21%     2.10%
M8 straps 0.3 um further south                              2.08%     2.17%
M9 seven pairs to the bump pitch                            2.04%     2.06%
and the VSS pads' row and column                            2.04%     2.06%
and M8 0.68 um, 36 pairs, the same over every slice         2.02%     1.98%
and M8 0.59 um, 38 pairs (stacks of seven rows)             2.01%     1.95%
and M8 0.68 um, 36 pairs, 0.108 um north a slice            1.84%     1.82%
the same (a81a877), squares 1.856 um as in the check        2.01%     1.84%
a81a877's M8 under the old M9 (2 um, pitch 6 um)            2.01%     1.85%
=========================================================== ========= =========

So in the check the whole gain came from the M8 straps; the M9 straps under the pads,
which feed every pad through three straps, changed nothing in it, and the earlier rows'
gains from them were the narrower squares' error. The drop per slice also moves by up to
0.1 points with where the M8 straps fall between the squares, which stand every 2 um: with
2 um squares the eight slices of a81a877 lay within 1.78% to 1.84% on VDD, with the
check's 1.856 um squares within 1.79% to 2.01%.

Runs
----

Both levels were rebuilt from their floorplans: the build folder's stamps predated commit
34d9c48's move of the scan procedures, so make redid the slice too, which came out with
every one of its 29,017 cells in its old place. The top was rebuilt with ``make
final-top THREADS=4`` at a81a877, and the slice's feed points with ``make
feed-points-slice``.

``signoff run signoff/vpf_top.toml --only power,ir --out build/so_ir_1 -j 4``, a81a877,
after the slice's whole sign-off had written its power (99.87 mW a slice)::

    PASS  ir           2 of 2 items passed, 1201 s
        drop/VDD: 2.0086 % (at most 2.25), 14.1 mV at g_channel[6].u_slice (228.194, 177.11)
        drop/VSS: 1.8446 % (at most 2.25), 12.9 mV at g_channel[2].u_slice (228.18, 660.699)
    figures: power_mw=827.75

The drop at each slice's pins, slice 7 to slice 0:

====== ======= ======= ======= ======= ======= ======= ======= =======
Rail   7       6       5       4       3       2       1       0
====== ======= ======= ======= ======= ======= ======= ======= =======
VDD    1.949%  2.009%  1.876%  1.916%  1.965%  1.793%  1.830%  1.859%
VSS    1.663%  1.817%  1.787%  1.845%  1.806%  1.790%  1.798%  1.821%
====== ======= ======= ======= ======= ======= ======= ======= =======

The worst of the top's own cells are a clock buffer at (138.7, 595.9) um, 0.52% on VDD,
and a filler at the east edge, 0.76% on VSS.

``signoff run signoff/vpf_slice.toml -j 4`` (whole, build/signoff/vpf_slice), a81a877:
``SIGNOFF PASS vpf_slice: 28 passed``, the drop 0.22771% on VDD and 0.441% on VSS at the
SRAM clock buffers on the north edge, where the feed of 34d9c48 gave 0.25929% and
0.43157% (``--only power,ir``). The M8 straps now differ between the copies by up to
0.76 um, and the check feeds the slice as placed in ``g_channel[1]``; with the feed
points of ``g_channel[0]`` and ``g_channel[7]`` in its place (``--only power,ir``, the
file restored afterwards) it gave 0.22371% / 0.43943% and 0.23443% / 0.41471%.

=============================== =================== =================== ====================
Figure                          34d9c48             a81a877             Limit
=============================== =================== =================== ====================
Top drop, VDD / VSS, before ECO 2.21% / 2.10%       2.01% / 1.84%       2.25% (2.02% asked)
Worst point, VDD                slice 7's pins      slice 6's pins
Worst point, VSS                slice 0's pins      slice 2's pins
Slice drop, VDD / VSS           0.26% / 0.43%       0.23% / 0.44%       0.75%
M8 straps to a slice pitch      33 pairs, 0.83 um   36 pairs, 0.68 um
Slice feed points, VDD / VSS    1,950 / 2,015       2,210 / 2,145
M9 straps                       2 um, pitch 6 um    1.856 um, 5.714 um
Feed points, VDD / VSS          4,224 / 3,496       4,608 / 4,608
Cells placed, without fill      56,207              55,047
Utilization                     54.5%               54.4%
Setup, SS, after the ECO stage  +10.0 ps            +10.5 ps            10 ps flow margin
Hold, SS / FF                   +21.3 / +10.2 ps    +8.4 / +6.3 ps      0 (8 ps flow aim)
Router violations               0                   0
=============================== =================== =================== ====================

The cells and timing of 34d9c48 come from a build of that commit's floorplan script with
the same flow, outside the build folder, which reproduced the old layout's 56,207 cells;
timing is the flow's own timer (route and ECO logs). The new grid moved the placement:
1,160 fewer cells, SLVT 14.1% against 12.8%, and less hold slack at FF.
``make layout-top`` and ``make route-check-top`` pass on the new layout, and
``signoff run signoff/vpf_top.toml --only slack --out build/so_slack_1 -j 4`` passes
(42 of 42 items): setup +4.0 ps, hold +6.8 ps, where the record of commit 6a0e55e's
layout gave +8.9 ps and +10.1 ps (``runs/signoff_top_4.rst``).

What was not run
----------------

- The kit ECO of the new layout and its drop. The ECO does not change the grid; with the
  0.03 points that it added before, VDD would come to about 2.04%, over the 2.02% asked.
- The top's DRC (``--only grid,drc``), the rest of its sign-off and flat timing: the new
  stacks, among them partial ones of one to seven rows where M8 straps
  cross the ends of the channels' M5 straps, are checked only by pdngen and the router.
- A layout with the old M9 straps under the new M8 straps, which the estimate puts at
  2.01% and 1.85%: it was not built or checked.
