Late kit update by ECO
======================

Fifth run, on the trunk's layouts
---------------------------------

The top's clock trunk (``runs/top_clock.rst``) raised the insertion at the top's registers,
and with it the hold that the host inputs need at FF against the register that their
budget counts from: their hold chains grew to ``HB4xp67`` and ``HB2xp67``. The table of
commit 401b804 swapped every HB cell for one ``BUFx2``, which left the host inputs 36.5 ps
short of hold at FF before the repair stage. Its hold round added 2,379 buffers, was
undone for the setup that it cost (``RCX-0912``), and left 13 host inputs 37.2 ps short
(``u_host_wr.port_crc[28]`` among them, with 144 ps of setup at SS). ``HB2xp67`` to
``HB4xp67`` now become chains of two to four ``BUFx2`` (commit 6c813ae, the decompositions
proved with the table by ``tests/eco_cells.py``), so that they keep about their delay.

``make kit-eco-slice kit-eco-views-slice kit-eco-top`` (8 and 6 threads) on the layouts of
commit 04b55c2, whose top ECO keeps 20 ps of setup over its own timer: on the trunk's
layout of commit 6906dc4, sign-off read the collector's grant to its port registers 14 ps
slower than that timer (-3.6 ps against +10.5 ps), since the flow's extraction leaves
coupling out and the kit raises it by 10%.

======================================= ===================== =====================
Figure                                  Slice                 Top
======================================= ===================== =====================
Banned cells before, after              15,324, 0             22,781, 0
Swapped in place                        13,011                19,874
Decomposed (into cells)                 2,313 (6,011)         2,907 (6,526)
Setup at SS, hold at FF after repair    +5.0, +8.7 ps         +18.0, +9.8 ps
  (the flow's timer, kit's rules)
Sign-off slack, setup / hold            +2.9 / +8.5 ps        +2.8 / +4.6 ps
Flat timing, setup SS / hold FF         \-                    +0.3 / +4.2 ps
Worst pair across slice pins, SS / FF   \-                    25.7 / 28.8 ps
SLVT, whole block                       \-                    12.93%
Clock-path slew at SS, worst            60.7 ps               81.4 ps (6 pins over 71)
======================================= ===================== =====================

Sign-off slack is ``signoff run signoff/vpf_top_eco.toml --only slack`` for the top and the
slice's whole run for the slice (SIGNOFF PASS, 29 checks, recorded); flat figures are ``make flat-eco-timing`` and ``make
flat-eco-clocks``, the rest ``make measure-eco-slice`` and ``make measure-eco-top``. Not
run: a whole sign-off of the top after the ECO, and its drop.

Fourth run, on the layouts of commit 6a0e55e
--------------------------------------------

``make kit-eco-slice kit-eco-views-slice kit-eco-top kit-eco-views-top`` (6 threads) with
the ECO scripts of commit 9c8d3b8, on the signed-off databases that the flow of commit
6a0e55e builds (the same as its clean-clone ``make signoff``). Against the third run: the
legalizer frees the unchanged standard cells within 6 um of a changed cell where a changed
cell finds no room among the locked ones (the top's run stopped there with DPL-0036 on 17
swapped hold buffers), the hold buffers that setup cannot afford come out before the
setup-aware hold repair (the allowed buffers that replaced the banned HB cells had left the
top's host inputs 45 to 56 ps short of setup at SS with up to 85 ps of hold at FF), and the
checks left under their margins are mended by threshold voltage, never onto a banned cell.
Figures of the flow's own timer on wires extracted with the kit's rules.

======================================= ===================== =====================
Figure                                  Slice                 Top
======================================= ===================== =====================
Banned cells before, after              16,588, 0             23,521, 0
Swapped in place                        14,603                21,717
Decomposed (into cells)                 1,985 (4,995)         1,804 (3,801)
Changed cells moved (mean, most)        8,523 (0.48, 2.97 um) 9,879 (1.57, 90.56 um)
Unchanged cells moved                   0                     25 (of 27,995 freed)
Nets routed again                       29,474                47,163
Router violations after routing         0                     0
Setup at SS before repair               -35.1 ps              -250.8 ps
Hold buffers taken out                  9                     176
Setup at SS after repair                +5.2 ps               +12.3 ps
Hold at FF after repair                 +4.5 ps               +8.7 ps
Cells after repair, utilization         32,532, 70.7%         59,082, 54.7%
Equivalence with the signed-off netlist proved                proved
======================================= ===================== =====================

Sign-off of these layouts:

- Slice, ``make signoff-eco-slice`` (``-j 4``, with ``--record``): 29 checks passed (frozen,
  DRC, drop 0.26% / 0.43% among them); setup +7.8 ps at SS, hold +3.2 ps at FF on the kit's
  extraction. The run failed on its record check alone, for a pending row under which
  nothing failed any more (``vpf_slice_eco:record:run``). With the row removed, a second
  run (``signoff run signoff/vpf_slice_eco.toml -j 4 --record``) passed::

      SIGNOFF PASS vpf_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

- Top, ``make signoff-eco-top`` (``-j 4``): 26 checks passed (frozen, equiv, LVS, clocks,
  drop 2.24% on VDD and 2.12% on VSS against the top's 2.25%, gate simulation) and slack
  failed only on a pending row under which nothing failed (setup +10.3 ps at SS, hold
  +10.3 ps at FF), removed since; then the run was stopped, 36 minutes in, to keep the
  machine's memory for the release run of the frozen design, before routing, mutants and
  DRC. A run of its own, ``signoff run signoff/vpf_top_eco.toml --only routing,mutants,drc,levels,goals -j 8``, then passed routing (6 of 6) and mutants (30 of 30, 20 of 20); DRC on 615 windows (no marker of a judged rule) and levels passed too; goals, run alone, found none of the figures it judges, which the first run's checks measure, so it was not judged after the ECO (the ECO keeps the outline, which frozen checked)
- Top, whole run: the release run's ``make signoff`` on a clean clone of commit 401b804
  (``runs/release_1_0.rst``) built the same layouts, byte for byte, and ran
  ``signoff run signoff/vpf_top_eco.toml -j 8 --record`` on them::

      SIGNOFF PASS vpf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

  with setup +10.3 ps at SS, hold +10.3 ps at FF, drop 2.24% / 2.12%, DRC on 615 windows,
  levels and goals among the checks passed. The same run passed the slice's ECO layout
  under the release bars (30 checks) and counted 0 banned cells at both levels.
- Flat, ``make flat-timing`` and ``make flat-clocks`` on the two ECO sign-off outputs: setup
  +6.3 ps at SS (top ports) and hold +10.2 ps at FF, met in both modes; registers across
  slice pins up to 36.9 ps apart at SS (fails, as before the ECO) and 23.1 ps at FF.
- The measurement of ``make measure-eco-slice`` and ``make measure-eco-top`` (the same
  script with the same settings, run by hand on the build folder of these layouts): 0
  banned cells at both levels; SLVT 13.7% in the slice, 13.3% at the top and 13.6% over the
  whole block; utilization 70.71% in the slice and 54.74% at the top.

Third run and before
--------------------

``make kit`` wrote the updated kit from the installed one (248 banned cells, M1 to M7
capacitance times 1.10 in ``setRC.tcl`` and in the extraction rules; its check passed).
``make kit-eco-slice kit-eco-views-slice kit-eco-top`` (6 threads) then took the routed
databases of commit a8726af through the ECO's stages (``doc/eco.rst``), the slice first and
the top on the slice's ECO views. Timing figures are the flow's own timer on wires extracted
with the kit's rules, SS setup and FF hold, both modes.

======================================= ===================== =====================
Figure                                  Slice                 Top
======================================= ===================== =====================
Banned cells before, after              16,909, 0             22,355, 0
Swapped in place                        14,503                20,626
Decomposed (into cells)                 2,406 (5,766)         1,729 (3,502)
Changed cells moved (mean, most)        8,981 (0.48, 2.59 um) 8,831 (0.47, 3.56 um)
Unchanged cells moved                   0                     0
Nets routed again                       31,023                45,495
Router violations after routing         0                     0
Setup at SS before repair               -77.7 ps              -111.5 ps
Setup at SS after repair                -9.8 ps               -38.4 ps
Hold at FF after repair                 +8.6 ps               +8.1 ps
Cells after repair, utilization         32,951, 70.7%         55,789, 54.6%
Equivalence with the signed-off netlist proved                proved
======================================= ===================== =====================

Before the ECO the slice had 66.0% utilization; the swap and the repair's buffers take it to
70.7%, close to the 4.4 points that the plan counted from the cells' areas.

Sign-off
--------

``signoff run signoff/vpf_slice_eco.toml`` (the slice's limits and settings, the kit's
extraction rules at every corner, and a ``[frozen]`` table that keeps ports, pins, pin order
and outline of the signed-off slice) fails on one check, slack: setup at SS misses by 11.8
ps on 11 endpoints, inputs such as ``hs_wr_ctx[0]`` into their port registers in
``u_wr_in.u_skid``. Those paths carry the hold buffers that the slice's minimum input delay
of 0 ps needs at FF. The ECO replaced each HB hold buffer by a ``BUFx2`` and the repair
restored the hold with chains of allowed buffers, which cost more delay at SS than the HB
cells did for the same hold at FF, while the raised capacitance slows every wire.

Three ECO runs were made, each on its own grounds: the first without a setup margin in the
repair (slice -1.5 ps and top -13.4 ps by the flow's timer on the layouts of commit
a18acac), the second with the flow's 5 ps margin in both repair steps (slice -4.5 ps, top
-36.5 ps on the layouts of commit 664f46e), the third on the layouts of commit a8726af
(above). None met setup; the misses stand in the pending list with these figures. The
cause the runs point to is the hold repair at the slice's inputs and the top's host ports,
where a budget of a few ps of setup depends on hold buffers that the update bans.
