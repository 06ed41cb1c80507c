Hand-off folders
================

Every setup and hold slack and every power figure in this record is an estimate. It rests on
the SRAM's only timing view, which is at typical conditions and whose delays the
constraints derate by 10% (late x1.10, early x0.90) at every corner.

On the layouts of commit 2f44d9f
---------------------------------

``make handoff`` and ``make handoff-sta THREADS=4`` in the build of commit 2f44d9f's
layouts, against the whole sign-off runs of ``runs/signoff_1_1.rst``: 78 of 96 figures
agree within 1 ps, every functional-mode figure within 0.001 ps (top after the ECO, func SS
setup 13.955 ps in both). The 18 that differ are all shift-mode hold at TT and FF, by 1.2
to 1.7 ps at the slice and up to 4.6 ps at the top (after the ECO, FF, paths from inputs:
4.175 ps against 8.753 ps), for the cause given below: the kit's clock gates carry ``when``
conditions on their clock arcs that sign-off's copies of the libraries leave out. The
check stays at 1 ps and the miss stands in ``signoff/pending``.

Record of commit 8c6c48c
------------------------

Commit 8c6c48c, on the build of both levels and both ECOs of commit 04b55c2's layouts:
``make kit-eco-views-slice kit-eco-top kit-eco-views-top ECO_THREADS=4 THREADS=4``, then
``make -j4 handoff THREADS=4`` and ``make handoff-sta THREADS=4
HANDOFF_SIGNOFF_vpf_top_post_eco=build/signoff_handoff/vpf_top_eco`` (3 minutes), and
``make handoff-sta-selftest``.

Cause
-----

The hand-off folders of the earlier record (commit d30a9df) held the committed SDCs,
which source the sign-off installation's helper and take each port budget from a
reference register's clock pin that the helper picks on the built tree: a timer without
that installation could not read them, or timed the ports from the ideal edge. The folders
lacked the kit's libraries, the slice's pin arrival files and the feed points, and the
slice's views after the ECO were written from ``repaired.odb``, not from its final
database.

Fix
---

``flow/handoff/write_sdc.tcl`` writes one SDC a level, state, mode and corner: it reads
the final DEF, the corner's libraries and the folder's SPEF in openroad, reads the
committed SDC with the tree taken as built, and writes what the timer holds with each
budget resolved to a figure (budget plus or minus the reference register's arrival, late
for ``-max``, early for ``-min``). It refuses a line that still names a reference pin,
``/opt/`` or ``source``. A first version ran in laypnr, as the views do; on the slice at
SS it read the reference register 4.2 ps later than sign-off's timing on the same SPEF,
and the hand-off's worst setup came out at 9.8 ps against sign-off's 5.7, so the writer
runs in openroad, as sign-off's timing does. A first rule took an output's ``-max`` from
the early arrival; the output ports then read 38.6 ps off (20.6 against 59.2 ps), since
the timer takes the reference pin on the side of the check at outputs too.

The SPEF is extracted from the final DEF by ``flow/handoff/extract.tcl`` with the kit's
via resistances: laypnr's extractor, which wrote the views' SPEF, gives the slice 44.8 pF
of net capacitance, openroad's 40.6 pF, the same file as sign-off's, line for line after
the header. The kit has one set of rules, so one SPEF serves every corner.

Each folder now holds 64 (slice) or 67 (top) files: GDS, LEF, the level's Liberty views,
netlist, SPEF, six SDCs, 45 cell libraries and the SRAM's, the slice's pin arrival files
(for the top the slice's views and arrival files of the same state), pin order and feed
points. An strace of one top session read nothing outside the folder but the script.

Slice views after the ECO from the final database
-------------------------------------------------

The slice's ECO views from ``final/vpf_slice.odb`` differ from those of ``repaired.odb``
(Liberty tables, pin arrivals by at most 0.2 ps, the mean 248.2 ps at SS both), so the
top's ECO ran again from its swap stage (3 minutes 43 s): its final DEF differs (542,580
components against 542,775), eqcheck proves it equal to the signed-off netlist, and
``signoff run signoff/vpf_top_eco.toml --only slack --out
build/signoff_handoff/vpf_top_eco -j 4`` passes (5 minutes):

=================== ================= =================
Top after the ECO   Before (old run)  After
=================== ================= =================
Setup, func, SS     +2.763 ps         +7.366 ps
Setup, func, TT     +88.319 ps        +93.649 ps
Hold, func, TT      +16.896 ps        +16.850 ps
Hold, func, FF      +4.570 ps         +10.268 ps
Hold, shift, FF     +4.570 ps         +10.268 ps
=================== ================= =================

Comparison with sign-off
------------------------

``tests/handoff_sta.tcl`` in sta, one session a level, state, mode and corner, against
the sign-off output folders (``build/signoff/vpf_slice``, ``vpf_slice_eco``, ``vpf_top``,
and for the top after the ECO the run above). The worst slack, in ps:

========= ======== ===== ====== ===== ======== ======== ===========
Level     State    Mode  Corner Check Hand-off Sign-off Difference
========= ======== ===== ====== ===== ======== ======== ===========
vpf_slice pre_eco  func  SS     setup    5.656    5.656  0.000
vpf_slice pre_eco  func  TT     setup   69.876   69.876  0.000
vpf_slice pre_eco  func  TT     hold    15.214   15.214  0.000
vpf_slice pre_eco  func  FF     hold     5.637    5.637  0.000
vpf_slice pre_eco  shift SS     setup 4640.548 4640.548  0.000
vpf_slice pre_eco  shift TT     setup 4740.498 4740.497 +0.001
vpf_slice pre_eco  shift TT     hold    14.480   15.214 -0.734
vpf_slice pre_eco  shift FF     hold     4.377    5.637 -1.260 FAIL
vpf_slice post_eco func  SS     setup    2.910    2.910  0.000
vpf_slice post_eco func  TT     setup   68.157   68.156 +0.001
vpf_slice post_eco func  TT     hold    17.487   17.487  0.000
vpf_slice post_eco func  FF     hold     8.481    8.482 -0.001
vpf_slice post_eco shift SS     setup 4630.825 4630.825  0.000
vpf_slice post_eco shift TT     setup 4731.796 4731.796  0.000
vpf_slice post_eco shift TT     hold    17.230   17.487 -0.257
vpf_slice post_eco shift FF     hold     7.429    8.482 -1.053 FAIL
vpf_top   pre_eco  func  SS     setup    2.335    2.335  0.000
vpf_top   pre_eco  func  TT     setup   94.146   94.147 -0.001
vpf_top   pre_eco  func  TT     hold    15.081   15.081  0.000
vpf_top   pre_eco  func  FF     hold     8.304    8.304  0.000
vpf_top   pre_eco  shift SS     setup 4138.888 4138.887 +0.001
vpf_top   pre_eco  shift TT     setup 4287.864 4287.864  0.000
vpf_top   pre_eco  shift TT     hold    15.081   15.081  0.000
vpf_top   pre_eco  shift FF     hold     6.348    8.304 -1.956 FAIL
vpf_top   post_eco func  SS     setup    7.366    7.366  0.000
vpf_top   post_eco func  TT     setup   93.649   93.649  0.000
vpf_top   post_eco func  TT     hold    16.850   16.850  0.000
vpf_top   post_eco func  FF     hold    10.268   10.268  0.000
vpf_top   post_eco shift SS     setup 4114.452 4114.452  0.000
vpf_top   post_eco shift TT     setup 4264.716 4264.716  0.000
vpf_top   post_eco shift TT     hold    16.850   16.850  0.000
vpf_top   post_eco shift FF     hold    10.050   10.268 -0.218
========= ======== ===== ====== ===== ======== ======== ===========

The same comparison for the paths that end at output ports and those that start at input
ports gives 96 rows in all (``build/handoff_sta/table.txt``): 77 pass, 19 fail. Every row
of the functional mode agrees to 0.001 ps. Every failure is in the shift mode, at hold at
TT or FF (and one setup at SS on the slice's ports after the ECO, 1.2 ps), and the input
and output rows of each differ by the same figure with opposite signs, up to 4.4 ps (the
top before the ECO at FF): the budgets count from a reference register whose arrival the
writer reads differently in the shift mode. The tolerance of 1 ps stays.

The cause is the kit's clock-gate cells: their CLK to GCLK arcs carry ``when :
"(ENA) + (!ENA * SE)"``, and sign-off times with copies of the SEQ libraries from which
that condition is removed. With sign-off's copies of the FF SEQ libraries, the writer
reads the slice's reference register at 141.935 ps early in the shift mode (140.675 ps
with the kit's), as in the functional mode, and the slice's shift FF row then agrees
(5.637 ps, outputs 43.921 ps, inputs 5.637 ps, each within 0.001 ps). The hand-off gives
the kit's libraries; whether it gives them without that condition, as sign-off times, is
open.

Selftest
--------

::

    handoff-sta-selftest: the unchanged folder agrees with sign-off
    handoff-sta-selftest: missing_sdc fails the comparison: Error 340: vpf_slice.func.SS.sdc line 1, cannot open ...
    handoff-sta-selftest: port_delay fails the comparison: vpf_slice pre_eco func SS setup worst -44.344 5.656 -50.000 FAIL
    3 passed, 0 failed

Not run
-------

The slice's views before the ECO are still written from its routed database before fill
(``eco.odb``), and their SPEF by laypnr's extractor; neither is part of the comparison.
After the top's ECO ran again, only sign-off's ``slack`` ran on it: its whole sign-off
run, ``make measure-eco-top``, flat timing and flat clocks of the ECO were not run again,
nor ``make handoff`` from a clean clone. The GDS files were not opened. No other timer
than OpenSTA read the folders. The sessions with the top have 14 unannotated drivers:
unconnected ports and slice pins, nets of one pin.
