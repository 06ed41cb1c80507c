Static IR drop of the slice
===========================

Every setup and hold slack and every power figure in this record is an estimate. It rests on
the SRAM's only timing view, which is at typical conditions and whose delays the
constraints derate by 10% (late x1.10, early x0.90) at every corner.

The slice's share of the static drop is 0.75% of 0.7 V (5.25 mV) per rail. Its sign-off
check feeds each rail where the top's M8 straps cross the slice's M5 straps
(``signoff/vpf_slice.feed.toml``, written by ``make feed-points-slice`` from the top's
floorplan), with each SRAM counted at 3 mW on top of its Liberty power. Three layouts were
checked, each with sign-off's ``power`` and ``ir`` on the ``page_cycles`` workload.

=========================================== ============ ============ =========================
Grid                                        VDD drop     VSS drop     Worst point
=========================================== ============ ============ =========================
M5 pair every 5.4 um, top M8 every 10.8 um  0.816%       0.678%       north edge, 10.8 um from
(commit 627d443)                                                      the nearest crossing
M5 pair every 5.4 um, M8 repeating with     0.902%       (not read)   a BUFx12 of the clock
the slices                                                            tree at (137.5, 78.6) um
M5 pair every 2.7 um, M8 repeating with     0.347%       0.346%       an SRAM's supply pins,
the slices                                                            (36.7, 91.2) um
M5 pair every 2.7 um, M8 pair every 5.5 um  0.272%       0.267%       an SRAM clock buffer at
repeating with the slices (b2c451f)                                   the north edge
=========================================== ============ ============ =========================

In the first layout the M8 straps of the top fell anywhere on each slice copy, and the
copy chosen for the feed points had none within 10.8 um of its north edge, where the
north SRAM row draws its current. The top's M8 mesh now repeats with the slices, eleven
pairs of straps to the slice pitch of 120.96 um, so every copy has a VDD strap 0.4 um inside
its south edge and one 0.1 um inside its north edge.

That moved the worst point into the middle of the slice, and a map of the second run's
drop in 10 x 8 um tiles showed 2 to 4.5 mV almost everywhere, with one spot of 6.3 mV at a
clock buffer. The drop lay in the M1 and M2 rails between the M5 straps, not along the
straps, so the M5 pairs now stand every 2.7 um instead of 5.4 um. The slice still routes
with no violation (setup +46.1 ps at SS in that trial), and the drop fell to 0.35% on both
rails. The third row is a trial of that grid; the sign-off run of the layout that carries
it is in ``runs/signoff_slice_2.rst``. The top's own drop then made its M8 and M9 straps
twice as dense (``runs/signoff_top.rst``), which doubled the slice's feed rows (1,300 VDD
and 1,365 VSS points): the last row, from ``signoff run signoff/vpf_slice.toml --only
power,ir`` on the slice of commit b2c451f, is the slice's share of the drop.
