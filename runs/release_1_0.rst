Release 1.0 sign-off run
========================

Every setup and hold slack and every power figure in this record is an estimate. It rests on
the SRAM's only timing view, which is at typical conditions and whose delays the
constraints derate by 10% (late x1.10, early x0.90) at every corner.

Commit 401b804, cloned into an empty folder with an empty build folder, 8 threads::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release SIGNOFF_FLAGS_vpf_top_eco=--record

From this commit ``make signoff`` takes the kit update's ECO and its sign-off as well, so
this one run built both levels from synthesis to GDS, applied the ECO to both, and ran the
sign-off command and the project's checks before and after the ECO (168 minutes). Three
configurations ran under the release bars, which compare every figure with the record in
``runs/signoff.csv``. The ECO top had no record yet, so it ran with ``--record``, and its
figures are committed in cd28f97.

The final DEFs of all four layouts are the same files, byte for byte, as those of the
clean clone of 6a0e55e (pre-ECO) and of the fourth ECO run (``runs/kit_eco.rst``). So the
flow's files that changed after those runs (the threshold-voltage mends, the choice of the
next flavour and the search for the registers behind a pin, each now in one procedure)
give the same layouts.

=========================== ====================================================================
Step                        Result
=========================== ====================================================================
``signoff-slice``           SIGNOFF PASS, 29 checks, release bars
``measure-slice``           pass: floorplan 63.56%, final 66.38%, SLVT 14.42%, skew 36.8 ps SS
``scan-slice``              pass: 8 of 8 chains shift
``pins-slice``              pass
``signoff-top``             failed: the DRC check stopped on a full disk (below)
``measure-top``             pass: SLVT 12.80% (top), 14.10% (whole block), channels 8.91 um
``scan-top``                pass: 70 of 70 chains shift
``pins-top``                pass
``flat-timing``             met: setup +8.7 ps SS, hold +9.9 ps FF
``flat-clocks``             fails: 34.0 ps at SS (slice 4), 21.3 ps at FF (pending)
``kit``                     pass: the kit's own check
``signoff-eco-slice``       SIGNOFF PASS, 30 checks, release bars
``measure-eco-slice``       pass: 0 banned cells, SLVT 13.68%, final 70.71%
``signoff-eco-top``         SIGNOFF PASS, 30 checks (``--record``)
``measure-eco-top``         pass: 0 banned cells, SLVT 13.32% (top), 13.61% (whole block)
``flat-eco-timing``         met: setup +6.3 ps SS, hold +10.2 ps FF
``flat-eco-clocks``         fails: 36.9 ps at SS (slice 4), 23.1 ps at FF (pending)
selftests (4)               pass
=========================== ====================================================================

The pre-ECO top's run had passed 18 checks (three more not applicable) when DRC stopped
writing its 606th window, and the whole run then stopped::

    RuntimeError: Write error on file: .../build/signoff/vpf_top/drc//window605.gds (errno=28)
    OSError: [Errno 28] No space left on device

The machine's disk had filled with the build folders of earlier trials. They were removed,
and ``signoff run signoff/vpf_top.toml -j 8 --release`` ran again on the same build folder
once the ECO top's run had ended (two runs of the top's size do not fit in memory side by
side). Its result is below.

Figures
-------

============================== ==================== ==================== ====================
Figure                         ``vpf_slice``        ``vpf_slice_eco``    ``vpf_top_eco``
============================== ==================== ==================== ====================
Setup, worst, SS               +5.6 ps              +7.8 ps              +10.3 ps
Hold, worst, FF                +1.1 ps              +3.2 ps              +10.3 ps
Static drop, VDD / VSS         0.26% / 0.43%        0.26% / 0.43%        2.24% / 2.12%
Power, TT                      99.87 mW             100.9 mW             839.1 mW
Mutants                        29 of 30, 20 of 20   29 of 30, 20 of 20   30 of 30, 20 of 20
Coverage, lines / branches     100% / 99.55%        100% / 99.55%        100% / 99.72%
DRC windows                    44 of 216            44 of 216            615 of 3,072
``frozen``                     not applicable       pass                 pass
============================== ==================== ==================== ====================

The ECO top's drop of 2.24% on VDD lies at slice 7's supply pins, 0.01 points inside the
top's share of 2.25%.

Top, release bars
-----------------

``signoff run signoff/vpf_top.toml -j 8 --release`` in the clone of 401b804, on the build
folder of its ``make signoff`` (76 minutes)::

    SIGNOFF PASS vpf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +8.9 ps at SS (``ch_rd_data[473]`` into slice 7), hold +10.1 ps at FF, drop 2.21% on
VDD and 2.10% on VSS against 2.25%, 827.6 mW at TT, DRC on 615 of 3,072 windows with no
marker of a judged rule, mutants 30 of 30 and 20 of 20, coverage 100% / 99.72%, and the
record check within its bounds (20 figures), the same figures as the clean clone of
6a0e55e (``runs/signoff_top_4.rst``).

The ECO top under the release bars, against the record that its first run wrote, was run
next, ``signoff run signoff/vpf_top_eco.toml -j 8 --release`` on the same build folder
(75 minutes)::

    SIGNOFF PASS vpf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Its record check passed 20 of 20 figures, so every level before and after the ECO has
passed under the release bars.
