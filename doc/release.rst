Release 1.0
===========

Every setup and hold slack and every power figure in this note is an estimate. It rests on
the SRAM's only timing view, which is at typical conditions and whose delays the
constraints derate by 10% (late x1.10, early x0.90) at every corner.

This note tells you what release 1.0 of Cagliari-VPF is, what stands open, and from which
commit and runs its figures come.

Release 1.0 is not signed off by one release run. Each of its four configurations passed
``signoff run``, but not all in one ``make signoff``, and ``make signoff`` fails on
``flat-clocks`` and ``flat-eco-clocks``.

Commit and runs
---------------

Release 1.0 is commit 401b804, with the ECO top's record in cd28f97. ``make signoff`` ran
on a clean clone of 401b804 with an empty build folder (8 threads, 168 minutes): both
levels from synthesis to GDS, the kit-update ECO of both, and the sign-off command and the
project's own checks before and after the ECO (``runs/release_1_0.rst``). In that run:

- the slice before and after the ECO ran under the release bars and passed;
- the top before the ECO stopped in DRC on a full disk and was run again by hand on the
  same build, where it passed under the release bars;
- the top after the ECO had no record at 401b804 (``runs/signoff.csv`` of that commit has
  no ``vpf_top_eco`` rows), so it ran with ``--record`` and was then judged under the
  release bars against the record that the same build had just written, a comparison that
  cannot fail;
- ``make flat-clocks`` and ``make flat-eco-clocks`` failed.

So ``make signoff SIGNOFF_FLAGS=--release`` at 401b804 cannot pass. The four final layouts
are the same files, byte for byte, as those of the clean clone of commit 6a0e55e and of the
fourth ECO run, so the records of those runs (``runs/signoff_slice_4.rst``,
``runs/signoff_top_4.rst``, ``runs/kit_eco.rst``) describe these layouts too.

Results
-------

================================ ===================================================
Item                             Result
================================ ===================================================
``vpf_slice``, pre-ECO           SIGNOFF PASS, 29 checks, release bars
``vpf_top``, pre-ECO             SIGNOFF PASS, 30 checks, release bars, in a
                                 second run by hand after a full disk stopped
                                 the first
Flat timing, both modes, SS, FF  met, setup +8.7 ps, hold +9.9 ps
Scan flush, pins, measures       pass: ``measure-*``, ``scan-*`` (all 70 chains
                                 shift), ``pins-*`` and the selftests
``flat-clocks``                  fails: 34.0 ps at SS (slice 4), bound 30 ps
``vpf_slice``, post-ECO          SIGNOFF PASS, 30 checks, release bars
``vpf_top``, post-ECO            SIGNOFF PASS, 30 checks with ``--record``; 31
                                 under the release bars against that same record
Post-ECO measures                0 banned cells at both levels, SLVT 13.61% over
                                 the whole block
Flat timing after the ECO        met, setup +6.3 ps, hold +10.2 ps
``flat-eco-clocks``              fails: 36.9 ps at SS (slice 4), bound 30 ps
================================ ===================================================

Hand-off
--------

``make kit handoff`` on a clean clone of commit d30a9df built the four hand-off folders
(GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode and pin order of
each level, before and after the ECO) in 18 minutes; their manifests are in
``runs/handoff.rst``. The final DEF of each level and state is the same file as that of
the release run, byte for byte.

Open
----

- ``make flat-clocks``: registers on either side of slice 4's pins stand 34.0 ps apart at
  SS before the ECO and 36.9 ps after it, over the 30 ps that the budgets assume; at FF
  21.3 and 23.1 ps. Flat setup and hold are met all the same, in both modes at both
  corners, before and after the ECO (``runs/top_clock.rst``, ``runs/kit_eco.rst``).
- The top's static drop, with the slices' power counted, is 2.21% on VDD before the ECO and
  2.24% after it, within the top's share of 2.25% but not with the 10% margin that the kit
  update was to find.
- The top's tree is the tree builder's, not the trunk down the spine that the closure
  asked for (``doc/plan.rst``).
