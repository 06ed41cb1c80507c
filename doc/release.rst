Release 1.0
===========

This note tells you what release 1.0 of Cagliari-VPF signs off, what stands open, and from
which commit and runs its figures come.

Commit and runs
---------------

The pre-ECO design is commit 6a0e55e. ``make signoff`` ran on a clean clone of that commit
with an empty build folder (8 threads): both levels from synthesis to GDS, the sign-off
command at each level with ``--record``, and the project's own checks. The post-ECO
layouts come from the kit-update ECO of commit 9c8d3b8 (whose changes touch only the ECO's
scripts and one procedure of the flow's ECO stage, called with its old arguments by the
flow) on the databases that commit 6a0e55e's flow builds; its sign-off runs used
``signoff/vpf_slice_eco.toml`` and ``signoff/vpf_top_eco.toml``. The release run of
``signoff run --release`` is recorded below.

Signed off
----------

================================ ===================================================
Item                             Result
================================ ===================================================
``vpf_slice``, pre-ECO           SIGNOFF PASS, 28 checks (``runs/signoff_slice_4.rst``)
``vpf_top``, pre-ECO             SIGNOFF PASS, 29 checks (``runs/signoff_top_4.rst``)
Flat timing, both modes, SS, FF  met (``runs/flat_timing.rst``)
Scan flush, pins, measures       pass: ``measure-*``, ``scan-*`` (all 70 chains
                                 shift), ``pins-*`` and the selftests;
                                 ``flat-clocks`` fails (below)
``vpf_slice``, post-ECO          SIGNOFF PASS, 29 checks (``runs/kit_eco.rst``)
``vpf_top``, post-ECO            26 checks pass, and slack fails only on a
                                 pending row under which nothing failed
                                 (removed since); routing, mutants, DRC,
                                 levels and goals in a run of their own:
                                 routing and mutants pass; DRC on 615 windows (no marker of a judged rule) and levels passed too; goals, run alone, found none of the figures it judges, which the first run's checks measure, so it was not judged after the ECO (the ECO keeps the outline, which frozen checked)
================================ ===================================================

Hand-off
--------

``make kit handoff`` on a clean clone of commit d30a9df built the four hand-off folders
(GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode and pin order of
each level, before and after the ECO) in 18 minutes; their manifests are in
``runs/handoff.rst``. The final DEF of each level and state is the same file as that of
the runs above, byte for byte.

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
- The top's ``signoff run --release`` was stopped (see below).

Release command
---------------

``signoff run signoff/vpf_slice.toml --release -j 4`` on the clean clone of commit
6a0e55e::

    SIGNOFF PASS vpf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/vpf_top.toml --release -j 6`` on the same clone had passed 18 checks
(lock, size, structure, crossings, design, placement, equiv, bench, rtl, grid, macros,
coverage, parasitics, electrical, slack, corners, power and gatesim; frozen, antenna and
rebuilt not applicable) when it was stopped, 20 minutes in, before routing, mutants, DRC, LVS, drop,
clocks and the rest: a second run of the top's size next to it would not have fitted in
the machine's memory, and the post-ECO top's routing, mutants and DRC were run in its
place. The top has no verdict under the release bars. Its whole run of ``make signoff``
passed every check (``runs/signoff_top_4.rst``).
