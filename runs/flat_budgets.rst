Input budgets timed as flat timing counts them
==============================================

Every setup and hold slack and every power figure in this record is an estimate. It rests on
the SRAM's only timing view, which is at typical conditions and whose delays the
constraints derate by 10% (late x1.10, early x0.90) at every corner.

The miss
--------

On the layouts of commit 1e54ece (top after the kit update's ECO: 0c861ea) the top's own
sign-off passed before and after the ECO, but flat timing of the top with its slices
missed setup at SS: by 6.2 ps on 14 host inputs before the ECO and by 6.0 ps on 2 after
it. The worst path before the ECO, as the top's sign-off reads it (+2.0 ps)::

    Startpoint: host_wr_valid (input port clocked by clk)
    Endpoint: u_host_wr.ready$_SDFF_PP0_
       0.6428 ^ g_channel[5].u_dist_leaf.g_entry[0].data[99]$_DFF_P_/CLK (reference)
       0.3570    0.9998 v input external delay
       0.0372    1.0681 v hold35625/Y (HB1xp67_ASAP7_75t_R)
       0.0416    1.1887 ^ hold31906/Y (HB1xp67_ASAP7_75t_R)
                 1.2263   data arrival time
                 1.2696 ^ u_host_wr.ready$_SDFF_PP0_/CLK
                 0.0020   slack (MET)

Both levels' constraints count a port's budget from the register nearest the mean clock
arrival over the registers of the level. Flat timing, with the slices' netlists and
parasitics in place of their views, takes that mean over every flip-flop, the slices'
included. A session of the flat check on the same layouts (SS, functional mode) read:

=================================== ============ ==================
Flip-flops                          Count        Mean arrival (SS)
=================================== ============ ==================
Top                                 17,303       601.9 ps
Slices                              56,448       611.5 ps
All                                 73,751       609.3 ps
=================================== ============ ==================

So each input has 7.4 ps less flat than at the top, 7.8 ps once the reference's late
derate takes it, and the host inputs, which met the top's budget by 2 to 5 ps, missed.
The flow's own timer read those paths 7 to 12 ps better than sign-off (14.3 against 2.0 ps
into ``u_host_wr.ready``), at or above its 10 ps margin, so its ECO stage left them as
they were. The flow cannot compute
the flat mean itself: its extraction puts the top's mean at 586.3 ps, and the slices'
views give their insertion as 242.0 ps where flat timing reads 248 to 250 ps per slice.

The fix
-------

Commit e9fb5aa adds ``flow/vpf_top/flat_budgets.tcl``: the top's ECO stage, and the kit
update's stages at the top, set the functional mode's maximum input delays of ``clk``
again, 8 ps later than the constraints' own lines, each time they read the constraints.
Repair then meets both readings. In the flow's ECO stage, 63 hold buffers that setup could
not afford came out (34 before), where hold at FF keeps the 8 ps margin, and 14 cells
moved to a faster flavour (7 before).

After the kit update's ECO the collector's ``skid_full[1]``, fed by ``host_rd_ready``
through a port buffer, an OR2, two rebuffers and four gates, stayed at 0.0 ps against the
top's 20 ps margin on the kit's wires with every cell but the port buffer already SLVT.
Sign-off then read +0.3 ps for the top and flat timing -11.3 ps. The buffers beside the
pins are dont_touch, so that no repair moves, resizes or removes them. Commit abf6ae4
lets the ECO's threshold-voltage pass swap them too, which keeps their place, footprint
and nets: ``port_host_rd_ready9143`` went from RVT to LVT and then SLVT (0.0 to 8.6 ps,
then 16.4 ps on ``skid_full[0]``), with 9.4 ps of hold left through it at FF. The slice's
ECO found nothing under its margin and came out the same byte for byte.

Results
-------

The top was built again from synthesis by the flow of commit e9fb5aa on the slice of
commit 04b55c2 (the slice's DEF and views the same byte for byte; its GDS differs only in
the stream's date), and the kit update's ECO by the scripts of commit abf6ae4. Each of the
four configurations then had a whole sign-off run, one at a time in one build.

====================================== ===================== =====================
Figure (SS unless named)               1e54ece, ECO 0c861ea  e9fb5aa, ECO abf6ae4
====================================== ===================== =====================
Top sign-off slack, setup / hold       +2.0 / +2.4 ps        +7.7 / +2.4 ps
Flat setup SS / hold FF, worst         -6.2 / +2.4 ps        +2.8 / +2.4 ps
Flat, top ports: setup SS / hold FF    -6.2 / +7.1 ps        +2.8 / +7.1 ps
Flat clocks, worst pair SS / FF        19.7 / 18.3 ps        19.7 / 18.3 ps
Top cells without fill, hold buffers   57,695, 6,463         57,666, 6,434
SLVT, top / whole block                13.61 / 12.56%        13.62 / 12.56%
Power at TT (workload)                 831.3 mW              831.3 mW
Static drop, VDD / VSS                 2.214 / 2.102%        2.214 / 2.102%
After the ECO: sign-off slack          +3.7 / +7.0 ps        +8.7 / +4.3 ps
After the ECO: flat setup / hold       -6.0 / +7.8 ps        +2.1 / +4.9 ps
After the ECO: worst pair SS / FF      24.7 / 21.9 ps        21.2 / 18.5 ps
====================================== ===================== =====================

The top's sign-off (``signoff run signoff/vpf_top.toml -j 8 --record``, 100 minutes beside
the slice's ECO sign-off, the hand-off and a CI dry run)::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 5575 s
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS vpf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's two runs on the same build (``signoff run signoff/vpf_slice.toml -j 5`` and
``signoff/vpf_slice_eco.toml -j 4``) gave SIGNOFF PASS with 29 and 30 checks, with the
figures of their records (setup +5.7 and +3.4 ps, hold +5.6 and +7.7 ps).

Flat timing (``make flat-timing``) passes in both modes at both corners: setup +2.8 ps at
SS on the top's ports (``host_rd_ready`` into the collector), hold +2.4 ps at FF (top to
top). ``make measure-top``, ``scan-top`` (70 chains) and ``pins-top`` pass, and
``make flat-clocks`` gives the same arrivals as before, since the tree did not change.
The final picture, ``runs/top_final.png``, is drawn from this layout.

After the ECO, the top's sign-off (``signoff run signoff/vpf_top_eco.toml -j 14 --record``)::

    PASS  frozen       4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 3426 s
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS vpf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures: setup +8.7 ps at SS, hold +4.3 ps at FF, drop 2.237% on VDD and 2.124% on
VSS, 842.7 mW. It ran in about an hour, beside flat timing and the hand-off's timer. An
earlier start of the same run ended after half an hour, with every check so far passed,
when the shell that ran it was restarted.

Flat timing after the ECO (``make flat-eco-timing``) passes in both modes at both corners:
setup +2.1 ps at SS on the top's ports (``host_rd_ready`` into ``skid_full[1]`` again),
hold +4.9 ps at FF. ``make flat-eco-clocks`` gives a worst pair of 21.2 ps at SS and
18.5 ps at FF. ``make measure-eco-top`` counts 0 banned cells, SLVT 14.83% at the top and
12.47% over the whole block, and a worst clock pin of 69.8 ps at SS against 71 ps (the
ECO again moved ``clock_trunk_s_1`` 20 um toward its driver). ``make frozen-places-top``
and ``frozen-places-slice`` find 0 differences, and the ECO moved no unchanged cell.

What was not run
----------------

The release run (a clean-clone ``make signoff SIGNOFF_FLAGS=--release``) was not run on
these layouts. Every figure here comes from one working build, with its steps run by
hand and one whole sign-off at a time. The 8 ps by which the inputs are timed later was
measured once, on the layout of 1e54ece, by a flat session of the project's flat check.
The flow does not measure it again, so a layout whose slices come later against the top
would need it measured again. Flat timing measures the outcome.

The hand-off folders were written again and timed by ``make handoff-sta`` (all four
folders). 80 of 96 figures agree with sign-off within 1 ps, and every one of the
functional mode agrees to 0.001 ps. 16 shift-mode hold figures differ, by up to 7.1 ps
(top before the ECO, FF, inputs), from the clock gates' ``when`` conditions, as before.
After the ECO, the hand-off's timer reads the top's shift-mode hold at FF as -1.4 ps,
where sign-off reads +4.3 ps.

The clock-path slew figures of this record were measured on laypnr's extraction. On
openroad's extraction with the kit's via resistance, as sign-off extracts, the top of
e9fb5aa reads 72.3 ps and its ECO layout of abf6ae4 78.1 ps at SS, over the 71 ps limit
(``runs/clock_slew.rst``).
