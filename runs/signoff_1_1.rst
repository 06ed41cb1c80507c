Records for release 1.1: whole sign-off runs of the four configurations
=======================================================================

Every setup and hold slack and every power figure in this record is an estimate. It rests on
the SRAM's only timing view, which is at typical conditions and whose delays the
constraints derate by 10% (late x1.10, early x0.90) at every corner.

Release 1.1's ``make signoff SIGNOFF_FLAGS=--release`` compares each configuration's
figures with ``runs/signoff.csv``, so each of the four had a whole ``signoff run ...
--record`` first, one at a time, in the working build of the layouts named below. These are
records, not the release run. The slice's layout is the one of commit 04b55c2: rebuilt at
commit 419b545 and again at 2f44d9f, its final DEF and netlist came out the same byte for
byte, so its record of commit 1ac762f stands. The top, both ECO layouts and the slice's
views are those of commit 2f44d9f: the trees below the top's clock gates have their
buffers at most 60 um apart (``runs/top_clock.rst``), the kit ECO's repairs run with every
unchanged cell locked (``runs/kit_eco.rst``), and every view is written from a final
database. The top's two records in ``runs/signoff.csv`` were written again since, on the
layouts of commits 1e54ece and 0c861ea (``runs/top_sector_count.rst``); the slice's two
stand.

=============================== ============== ============== ============== ==============
Figure                          slice          slice, ECO     top            top, ECO
=============================== ============== ============== ============== ==============
Verdict                         PASS, 28       PASS, 29       PASS, 29       PASS, 30
Layouts of commit               04b55c2        2f44d9f        2f44d9f        2f44d9f
Setup slack, func, SS           +5.7 ps        +3.4 ps        +5.2 ps        +14.0 ps
Hold slack, FF                  +5.6 ps        +7.7 ps        +6.6 ps        +6.8 ps
Port registers from their mean  11.0 ps        11.7 ps        9.1 ps         11.8 ps
Clock latency at SS             253.6 ps       260.2 ps       600.5 ps       622.7 ps
Static drop, VDD / VSS          0.349 / 0.441% 0.349 / 0.427% 2.214 / 2.102% 2.237 / 2.124%
Power at TT (workload)          99.96 mW       100.98 mW      831.4 mW       842.9 mW
Cells placed, without fill      28,182         31,846         55,695         61,894
Utilization (sign-off)          66.22%         70.49%         54.63%         54.99%
Coverage, lines / branches      100 / 99.55%   100 / 99.55%   100 / 99.72%   100 / 99.72%
Mutants, all / control          96.7 / 100%    96.7 / 100%    100 / 100%     100 / 100%
Wire length                     235,353 um     245,556 um     1,024,168 um   1,043,613 um
=============================== ============== ============== ============== ==============

The slice's lines, from its run of commit 1ac762f::

    SIGNOFF PASS vpf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice after the ECO (``signoff run signoff/vpf_slice_eco.toml -j 4 --record``, 25
minutes)::

    PASS  frozen       4 of 4 items passed, 101 s
    PASS  slack        42 of 42 items passed, 220 s
    PASS  ir           2 of 2 items passed, 882 s
    PASS  drc          3 of 3 items passed, 1361 s
    SIGNOFF PASS vpf_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top (``signoff run signoff/vpf_top.toml -j 8 --record``, 89 minutes)::

    PASS  slack        42 of 42 items passed, 458 s
    PASS  clocks       16 of 16 items passed, 1646 s
    PASS  ir           2 of 2 items passed, 1704 s
            note: static, with ideal supplies: VDD at the 4224 points of power.sources; VSS at the 4224 points of power.sources
    PASS  drc          3 of 3 items passed, 5343 s
            note: the deck ran on 615 of the die's 3072 windows; --seed draws others
    SIGNOFF PASS vpf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top after the ECO (``signoff run signoff/vpf_top_eco.toml -j 8 --record``, 91
minutes)::

    PASS  frozen       4 of 4 items passed, 340 s
    PASS  slack        42 of 42 items passed, 572 s
    PASS  clocks       16 of 16 items passed, 1712 s
    PASS  ir           2 of 2 items passed, 2477 s
    PASS  drc          3 of 3 items passed, 5570 s
    SIGNOFF PASS vpf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's drop stays where it was at 04b55c2, 2.214% on VDD at slice 7 and 2.102% on VSS
at slice 0, inside its share of 2.25% but not with the 10% margin (2.02%) that was asked
(``runs/ir_top.rst``); after the ECO it is 2.237% and 2.124%.

Project checks on the same layouts
----------------------------------

=============================== ===================================================
Check                           Result
=============================== ===================================================
``make measure-top``            pass: clock-path slew 54.2 ps at SS, 47.3 ps at FF
                                (limit 71); SLVT 12.55% at the top, 12.34% over
                                the whole block
``make measure-eco-slice``      pass: 0 banned cells, clock-path slew 60.7 ps at SS
``make measure-eco-top``        pass: 0 banned cells, clock-path slew 57.8 ps at SS,
                                SLVT 13.62% at the top, 12.23% over the whole block
``make frozen-places-slice``    pass: 12 SRAMs and 421 pins, 0 differences
``make frozen-places-top``      pass: 8 slices and 1,925 pins, 0 differences
``make flat-clocks``            pass: worst pair 21.8 ps at SS (slice 6), 19.7 ps at
                                FF (slice 3), bound 30 ps
``make flat-timing``            fails: setup -1.9 ps at SS on 3 host inputs
                                (``host_rd_ready`` into the collector's port
                                register the worst); hold +3.7 ps at FF
``make scan-top``               pass: 70 chains shift
``make pins-top``               pass: 1,923 signal pins in their committed order
``make hold-buffers``           top 5,206 hold buffers (5,167 at 04b55c2)
``make flat-eco-timing``        met: setup +5.9 ps at SS, hold +4.6 ps at FF
``make flat-eco-clocks``        pass: worst pair 26.9 ps at SS (slice 6), 20.1 ps at
                                FF (slice 3)
``make handoff-sta``            fails: 78 of 96 figures within 1 ps of sign-off's;
                                18 shift-mode hold figures differ by up to 4.6 ps
                                (``runs/handoff.rst``)
=============================== ===================================================

A clean-clone run of the CI command at commit 00d1579 (``bash .ci/run``, empty home
folder) gave 34 passed, 0 failed.
