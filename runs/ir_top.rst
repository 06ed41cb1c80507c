Static IR drop of the top
=========================

Every setup and hold slack and every power figure in this record is an estimate. It rests on
the SRAM's only timing view, which is at typical conditions and whose delays the
constraints derate by 10% (late x1.10, early x0.90) at every corner.

The top's share of the static drop is 2.25% of 0.7 V a rail. The grid of release 1.0 gave
2.21% on VDD, worst at slice 7's supply pins, and 2.10% on VSS, worst at slice 0's
(``runs/signoff_top_4.rst``); 2.24% on VDD after the kit ECO. A margin of 10% (at most
2.02% a rail) was asked for.

Where the check draws the slices' current
-----------------------------------------

The check draws each slice's whole current (99.9 mW, from the slice's own whole run) at
the middle of each of the slice's M5 strap pins: it joins a block's pin at the centre of
each of its shapes, and each M5 strap of the slice is one shape the slice's full height.
That current then runs from the two or three top stacks nearest the slice's middle row
along the slice's own 0.12 um M5 strap, 3.9 ohm/um, to that row. OpenROAD's
``analyze_power_grid`` on the floorplan DEF, with the check's layer and cut resistances,
its feed boxes and each slice at 99.87 mW, gave the check's own 2.21% and 2.10% on the
release floorplan; with the slices' M5 made lossless it gave 0.15%. So the drop that the
top's check reads lies mostly in the slices' own straps, which the slice's check already
counts in its 0.75% share, and the SRAM rows do not enter it: a grid made denser over
them would not move the figure. Which slice is worst follows the distance between its
middle row and the nearest pads of each rail: the slice pitch of 120.96 um against three
bump pitches of 120 um moves the pads 0.96 um a slice.

Grid study (commits a81a877 to 6bdc767, merged without their layout)
----------------------------------------------------------------------

A grid with M8 straps of 0.68 um, 36 pairs to a slice pitch at a pitch 3 nm longer than
1/36 of it, so that the straps creep 0.108 um a slice towards the rail whose pads lie
farther from each slice's middle row, and M9 straps of 1.856 um, seven pairs to the bump
pitch, gave by sign-off (``--only power,ir``, before the kit ECO) 2.01% on VDD at slice 6
and 1.84% on VSS at slice 2. The creep places straps where the check draws the current,
not where the slices draw it, and it breaks the rule that every slice sees the same
straps, so that layout was not kept. An estimate with the same M8 straps but the same
over every slice gave 2.02% and 1.98%; it was not built.

Two fixes of the feed points came out of the study and are kept (commit c9fb888), since
they change what the check is fed, not the layout:

- both rails' bump pads stand on their full 40 um grid, centred on the die; the VSS
  array had missed a row and a column (161 pads against 192);
- the slice is fed at the top's actual via stacks over its M5 straps, not at every
  crossing of an M8 strap, since a strap across the slice's edge has no stack there.

Layout of this commit
---------------------

The top of commit 04b55c2 (the grid of release 1.0, the trunk's clock) with the kept feed
points, after the slice's whole run (SIGNOFF PASS, 99.96 mW a slice), ``signoff run
signoff/vpf_top.toml --only power,ir -j 4``::

    PASS  ir           2 of 2 items passed, 1448 s
        drop/VDD 2.214 % (at most 2.25), 15.5 mV at g_channel[7].u_slice (228.012, 56.15)
        drop/VSS 2.102 % (at most 2.25), 14.7 mV at g_channel[0].u_slice (227.998, 902.619)
    power total 831.1 mW on the run test=workload, mode func, corner TT

The slice's own whole run gives 0.349% on VDD and 0.441% on VSS, at SRAM clock buffers on
its edges (0.26% and 0.43% with the feed at every M8 crossing), so the two levels add to
2.56% and 2.54% against 3%. The worst points are those of release 1.0: slice 7's pins for
VDD and slice 0's for VSS. The margin of 10% is not reached.

=============================== =================== ===================
Figure                          Release 1.0         04b55c2
=============================== =================== ===================
Top drop, VDD / VSS             2.21% / 2.10%       2.21% / 2.10%
Worst point, VDD / VSS          slice 7 / slice 0   slice 7 / slice 0
Slice drop, VDD / VSS           0.26% / 0.43%       0.35% / 0.44%
Top feed points, VDD / VSS      4,224 / 3,496       4,224 / 4,224
Slice feed points, VDD / VSS    every M8 crossing   1,975 / 2,015 stacks
Power at TT                     827.6 mW            831.1 mW
=============================== =================== ===================

What was not run
----------------

- The drop of the kit ECO's layout of commit 04b55c2.
- A layout whose slice abstract splits each M5 strap pin at the top's stacks, so that the
  check spreads the slice's current along the strap instead of drawing it at its middle.
  That would take the slice's own strap out of the top's share, which is where the next
  attempt at the margin lies.
