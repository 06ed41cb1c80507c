Top sign-off, fourth whole run (release candidate)
==================================================

Every setup and hold slack and every power figure in this record is an estimate. It rests on
the SRAM's only timing view, which is at typical conditions and whose delays the
constraints derate by 10% (late x1.10, early x0.90) at every corner.

The top of commit 6a0e55e from a clean clone with an empty build folder, as ``make
signoff`` builds it after the slice (``runs/signoff_slice_4.rst``): the tree built for skew
alone, each slice's clock set by delay buffers and buffer flavours against the top's
registers across its pins, again on the routed layout, repair at high effort, and the ECO
stage that mends the last setup and hold checks by threshold voltage. ``make signoff`` ran
``signoff run signoff/vpf_top.toml -j 8 --record`` after the slice's run, 80 minutes of the
94 that the whole ``make signoff`` took::

    SIGNOFF PASS vpf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================== ============================== ==============================
Figure                               824ab61                        6a0e55e
==================================== ============================== ==============================
Setup slack, func, SS                -7.7 ps (4 inputs), -5.3 ps    +8.9 ps (``ch_rd_data[473]``
                                     (3 scan outputs)               into slice 7)
Hold slack, FF                       +10.5 ps                       +10.1 ps
Clock latency at SS / skew           about 600 ps / 56.8 ps         548.5 ps / 57.2 ps
Port registers from their mean, SS   not in the record              29.7 ps (limit 35.7 ps)
Static drop, VDD / VSS               0.42% / 0.52%, slices          2.21% / 2.10% (limit 2.25%),
                                     counted at 0 mW                slices at 99.87 mW each
Levels                               failed (order of runs)         pass
DRC (615 of 3,072 windows)           pass                           pass
Coverage, lines / branches           100% / 99.7%                   100% / 99.72%
Mutants                              30 of 30, 20 of 20             30 of 30, 20 of 20
Power (TT, ``workload``)             29.1 mW, slices left out       827.6 mW, slices 799.0 mW
Cells placed, without fill           53,692                         56,207
Die                                  319.79 x 958.77 um             319.68 x 958.77 um
                                                                    (306,500 um2, aspect 3.00)
==================================== ============================== ==============================

The static drop of the third run left out the slices' power: that run started before the
slice's own sign-off had written its figures, so sign-off counted each slice at the
0 mW that its Liberty view states. This run follows the slice's and counts each slice at
the 99.87 mW of its own run. The drop of 2.21% on VDD, at slice 7's supply pins, meets the
top's share of 2.25% with 0.04 points to spare; the 10% margin that the closure asked of
each rail ahead of the kit update (2.02%) is not met. The drop of commit a18acac's run
(2.22% on VDD) lies close to this one, which suggests that it counted the slices; that
was not checked.

Project checks of the same ``make signoff``: ``measure-top`` passes (SLVT 12.8% at the top
and 14.1% over the whole block, channels 8.91 um, aspect 3.00), ``scan-top`` shifts all 70
chains, ``pins-top`` matches 1,923 pins with the pin order, ``flat-timing`` is met
(``runs/flat_timing.rst``), and ``flat-clocks`` fails on slice 4 (``runs/top_clock.rst``).
