Late kit update by ECO
======================

Every setup and hold slack and every power figure in this record is an estimate. It rests on
the SRAM's only timing view, which is at typical conditions and whose delays the
constraints derate by 10% (late x1.10, early x0.90) at every corner.

Ninth run: the top of commit e9fb5aa
------------------------------------

The top whose ECO stage times its inputs as flat timing counts them, with the ECO of
commit abf6ae4, whose threshold-voltage pass may also swap the buffers beside the pins
and whose stages at the top time the inputs of ``clk`` 8 ps later
(``runs/flat_budgets.rst``). The slice's ECO layout is that of the seventh run, byte for
byte. Before the port buffers could be swapped, the collector's ``skid_full[1]`` stood at
0.0 ps after repair (inputs 8 ps later), sign-off read +0.3 ps and flat timing -11.3 ps.

======================================== =======================
Figure (top)                             abf6ae4
======================================== =======================
Clock buffers moved for their slew       1 (``clock_trunk_s_1``, 20 um north)
Setup repair, cells changed / moved      272 / 4 (largest 4.4 um)
Routed repair, pass 1: added, resized    1,573, 893
Passes until none shifted                2
Unchanged cells moved at the end         0
Port buffers swapped                     1 (``port_host_rd_ready9143``, RVT to SLVT)
Flow's timing after repair, SS / FF      +13.5 (inputs 8 ps later) / +8.8 ps
Sign-off, setup / hold                   +8.7 / +4.3 ps (PASS)
Flat timing, setup SS / hold FF          +2.1 / +4.9 ps
Frozen places                            8 slices, 1,925 pins, 0
Clock-path slew at SS (limit 71)         69.8 ps (72.2 ps without the move)
Equivalence with the signed-off netlist  proved
======================================== =======================

Eighth run: the top of commit 1e54ece
-------------------------------------

The top laid out again for its per-channel beat count (``runs/top_sector_count.rst``),
with the ECO of commit 0c861ea, which adds the clock-path slew stage. The slice's ECO
layout is that of the seventh run, byte for byte. On the kit's wires the trunk's first
southern buffer read 73.4 ps of input slew at SS against 71 ps, on a route that jogs
between the spine's via stacks; the new stage moved it 20 um toward the branch point and
its nets were routed again.

======================================== =======================
Figure (top)                             0c861ea
======================================== =======================
Clock buffers moved for their slew       1 (``clock_trunk_s_1``, 20 um north)
Setup repair, cells changed / moved      315 / 3 (largest 2.6 um)
Routed repair, pass 1: added, resized    1,727, 1,125
Passes until none shifted                4
Unchanged cells moved at the end         0
Flow's timing after repair, SS / FF      +9.2 / +8.1 ps
Sign-off, setup / hold                   +3.7 / +7.0 ps (PASS)
Frozen places                            8 slices, 1,925 pins, 0
Clock-path slew at SS (limit 71)         69.5 ps (73.4 ps without the move)
Equivalence with the signed-off netlist  proved
======================================== =======================

Seventh run: the layouts of commit 2f44d9f
------------------------------------------

The ECO of the sixth run's scripts on the layouts of commit 2f44d9f: the slice's signed-off
layout is that of 04b55c2, the top's has the gated trees' buffers at most 60 um apart, and
the top's ECO reads the slice's ECO views written from its final database. ``make
kit-eco-slice kit-eco-views-slice kit-eco-top kit-eco-views-top THREADS=8`` (ECO stages at
4 threads):

======================================== ======================= =======================
Figure                                   slice                   top
======================================== ======================= =======================
Setup repair, cells changed / moved      84 / 5 (largest 2.8 um) 145 / 0
Routed repair, pass 1: added, resized    10, 126                 2,612, 1,440
Unchanged cells shifted, put back        52, then 10             1,239
Changed cells moved, mean / largest      2.0 / 7.7 um (pass 1)   1.1 / 8.4 um
Passes until none shifted                3                       2
Unchanged cells moved at the end         0                       0
Flow's timing after repair, SS / FF      +5.0 / +8.0 ps          +20.9 / +10.5 ps
Sign-off, setup / hold                   +3.4 / +7.7 ps (PASS)   +14.0 / +6.8 ps (PASS)
Frozen places                            12 SRAMs, 421 pins, 0   8 slices, 1,925 pins, 0
Clock-path slew at SS (limit 71)         60.7 ps                 57.8 ps
Equivalence with the signed-off netlist  proved                  proved
======================================== ======================= =======================

Flat timing of the ECO top with its slices is met (+5.9 ps setup at SS, +4.6 ps hold at FF,
``make flat-eco-timing``) and every pair across a slice's pins is within 30 ps (26.9 ps at
SS on slice 6, 20.1 ps at FF, ``make flat-eco-clocks``). Sign-off figures are the whole runs
of ``runs/signoff_1_1.rst``.


Sixth run: places kept
----------------------

The requirements' exit criterion is that the ECO moves no slice outline, pin or macro, and
sign-off's ``[frozen]`` table compares no place of an SRAM or a slice. ``make
frozen-places-slice`` and ``make frozen-places-top`` (``tests/frozen_places.py``, commit
8ec0888) compare each level's ECO DEF with its signed-off DEF: every macro's master,
origin, orientation and status, every port's layers, shapes, place and orientation. On the
fifth run's layouts they passed before any change of the repair::

    frozen_places: PASS: compared 12 macros (fakeram_256x64 12) and 421 pins, 421 ports with 2213 shapes; 0 differences
    frozen_places: PASS: compared 8 macros (vpf_slice 8) and 1925 pins, 1925 ports with 17281 shapes; 0 differences

and again on this run's layouts. The selftest (``make frozen-places-selftest``) passes the
good pair of ``tests/cases/frozen_places/`` and fails each of its 16 bad cases for its own
reason (``17 passed, 0 failed``); with the orientation comparison taken out, or with a
missing ``PINS`` or ``COMPONENTS`` section let through, it failed (``16 passed, 1 failed``
and ``15 passed, 2 failed``).

The repair stage's ``detailed_placement`` after ``repair_timing -setup`` ran with nothing
locked. Comparing every instance before and after ``repair_routed_timing`` showed that the
routed repair moves unchanged cells too: on the slice's ``route.odb`` it shifted 49 cells
of unchanged master by up to 0.43 um, and it resized 119 and added 10. Its own
``detailed_placement`` reported no displacement; the shifted cells lie in the rows of the
cells that it enlarged (``AND3x1`` to ``AND3x4``, ``AND2x2`` to ``AND2x4``, a flop from x1
to x4), pushed aside along the row by one to eight sites. ``-skip_cell_moves`` in its
``-repair_args`` and ``-hold_args`` left the same 49 cells moved; ``LOCKED`` on every cell
during the routed repair kept it from sizing them (2 resized against 119), and it ended at
-5.6 ps of setup by its own count (``RCX-0911``) against +5.0 ps.

The fix (commit da754f2): after each repair the cells moved with their master kept go back
to their place, the cells that it added or resized are legalized with every other cell
``LOCKED``, by the legalize stage's procedures now in ``flow/eco/common.tcl``, and their
nets are routed again; the routed repair runs again until a pass shifts no cell. A single
pass of the routed repair with the shifts put back left the slice's setup at -5.0 ps; the
passes take that back. Lines of ``build/vpf_top/kit_eco/reports/eco_repair_placement.rpt``::

    routed repair, pass 1: added 1642, resized 264, removed 0
    routed repair, pass 1: moved with their master kept 33, largest 0.81 um
    changed cells 1906
    moved 21
    displacement mean 3.19 um, largest 26.19 um
    unchanged cells moved 0

``make kit-eco-slice THREADS=4``, then ``make kit-eco-top THREADS=4`` (``ECO_THREADS`` 4),
with ``-o`` on the slice's ``swap.odb``, ``legal.odb``, ``route.odb`` and
``replacements.tsv``: the new scripts change the stamps of every stage, and the slice's
repair was to start from the fifth run's ``route.odb``. The top's ECO ran from its swap on,
since the slice's views changed. The legalize stage's results stayed the same: its
``legal.def`` (apart from its header comments) and ``legalize.rpt`` are byte for byte
those of the previous script, on the slice and on the top. Sign-off slack: ``signoff run signoff/vpf_slice_eco.toml --only slack
-j 4`` and ``signoff run signoff/vpf_top_eco.toml --only slack -j 4``, each ``PASS slack
42 of 42 items passed``; the worst setup is a host input into its port register at both
levels (``hs_wr_data[43]`` at the slice, ``host_wr_data[105]`` at the top), the top timed
with the slice's Liberty views, not flat.

======================================= ===================== =====================
Figure                                  Slice                 Top
======================================= ===================== =====================
Setup repair: resized, added            84, 0                 278, 0
  shifted with master kept, put back    5 (0.11 um)           0
  changed cells moved (mean, most)      5 (1.77, 2.81 um)     0
Routed repair, pass 1: resized, added   126, 10               264, 1,642
  shifted, put back                     52 (0.27 um)          33 (0.81 um)
  changed cells moved (mean, most)      19 (2.01, 7.72 um)    21 (3.19, 26.19 um)
Routed repair, pass 2: resized, added   30, 2                 25, 246
  shifted, put back                     10 (0.27 um)          13 (0.43 um)
Routed repair, pass 3                   no change             no change
Unchanged cells moved                   0                     0
Router violations after repair          0                     0
Setup at SS, hold at FF after repair    +5.0, +8.0 ps         +20.3, +8.1 ps
  (fifth run)                           (+5.0, +8.7 ps)       (+18.0, +9.8 ps)
Cells after repair, utilization         31,846, 70.5%         60,589, 54.9%
  (fifth run)                           (31,844, 70.5%)       (61,467, 55.0%)
Sign-off slack, setup / hold            +3.4 / +7.7 ps        +8.5 / +9.2 ps
  (fifth run)                           (+2.9 / +8.5 ps)      (+2.8 / +4.6 ps)
Frozen places                           PASS                  PASS
Equivalence with the signed-off netlist proved                proved
======================================= ===================== =====================

Then ``make kit-eco-slice kit-eco-top frozen-places-slice frozen-places-top THREADS=4``
at commit d0a68dc, without ``-o``, took the slice through every stage from the signed-off
database (the top from its repair, whose script changed by a comment): both final DEFs
are byte for byte those measured above, apart from their header comments, and both
frozen-places checks passed.

Not run: the whole sign-off of either level after this change (only its slack), flat
timing and clocks, the measurement (``make measure-eco-*``) and the drop. With the
unchanged cells locked, the legalizer found no room near some enlarged cells and took
them far (``DPL-9537``): on the top three cells over 12 rows, the host port register
``u_host_wr.port_chan[2]`` (resized) by 26.2 um, on the slice ``remap4426`` by 7.7 um.
The timing after repair and sign-off's slack include these moves.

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

The clock-path slew figures of this record were measured on laypnr's extraction. On
openroad's extraction with the kit's via resistance, as sign-off extracts, the top of
e9fb5aa reads 72.3 ps and its ECO layout of abf6ae4 78.1 ps at SS, over the 71 ps limit
(``runs/clock_slew.rst``).
