Release 1.0
===========

This note tells you what release 1.0 of Cagliari-VPF signs off, what stands open, and from
which commit and runs its figures come.

Commit and runs
---------------

Release 1.0 is commit 401b804, with the ECO top's record in cd28f97. ``make signoff`` ran
on a clean clone of 401b804 with an empty build folder (8 threads, 168 minutes): both
levels from synthesis to GDS, the kit-update ECO of both, and the sign-off command and the
project's own checks before and after the ECO, with the release bars at each level but the
ECO top, which had no record yet and ran with ``--record``, and then under the release
bars against that record (``runs/release_1_0.rst``). The
four final layouts are the same files, byte for byte, as those of the clean clone of
commit 6a0e55e and of the fourth ECO run, so the records of those runs
(``runs/signoff_slice_4.rst``, ``runs/signoff_top_4.rst``, ``runs/kit_eco.rst``) describe
these layouts too.

Signed off
----------

================================ ===================================================
Item                             Result
================================ ===================================================
``vpf_slice``, pre-ECO           SIGNOFF PASS, 29 checks, release bars
``vpf_top``, pre-ECO             SIGNOFF PASS, 30 checks, release bars (run
                                 again on the same build after a full disk)
Flat timing, both modes, SS, FF  met, setup +8.7 ps, hold +9.9 ps
Scan flush, pins, measures       pass: ``measure-*``, ``scan-*`` (all 70 chains
                                 shift), ``pins-*`` and the selftests;
                                 ``flat-clocks`` fails (below)
``vpf_slice``, post-ECO          SIGNOFF PASS, 30 checks, release bars
``vpf_top``, post-ECO            SIGNOFF PASS, 30 checks (whole run, with
                                 ``--record``), then 31 checks under the
                                 release bars
Post-ECO measures                0 banned cells at both levels, SLVT 13.61% over
                                 the whole block
Flat timing after the ECO        met, setup +6.3 ps, hold +10.2 ps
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
