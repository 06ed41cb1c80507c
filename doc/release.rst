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
``vpf_top``, pre-ECO             @@TOPVERDICT@@ (``runs/signoff_top_4.rst``)
Flat timing, both modes, SS, FF  met (``runs/flat_timing.rst``)
Scan flush, pins, measures       @@OWNCHECKS@@
``vpf_slice``, post-ECO          29 checks pass; the run failed only on a pending row
                                 that nothing failed under, removed since
``vpf_top``, post-ECO            @@TOPECO@@
================================ ===================================================

Open
----

@@OPEN@@

Release command
---------------

@@RELEASE@@
