Top clock: the slices' registers against the top's
====================================================

Every setup and hold slack and every power figure in this record is an estimate. It rests on
the SRAM's only timing view, which is at typical conditions and whose delays the
constraints derate by 10% (late x1.10, early x0.90) at every corner.

Trees below the clock gates, commit eafb42f
-------------------------------------------

On the layout of commit 04b55c2 one clock-network pin of the top read 75.5 ps at SS
against the SDCs' 71 ps, and six up to 81.4 ps after the kit ECO: the input of
``clkbuf_leaf_3__18134_``, one of four leaf buffers that a BUFx16f drove across 186 um of
the spine, 100 um from the driver, below the clock gate ``_18134_``. The tree builder aims
its slew only at the registers, so ``configure_cts_characterization -max_slew 55`` did not
reach that wire. The trees below the clock gates now have their buffers at most 60 um
apart (``-distance_between_buffers``, ``flow(gated_tree_step)``). Two trials were run from
the groute database of 04b55c2, each through the route stage and the flow's ECO stage, and
measured by ``tests/measure_clock.tcl`` on the ECO stage's database:

================================== ============== ============== ==============
Figure (SS unless named)           04b55c2        gated only     gated and taps
================================== ============== ============== ==============
Worst clock pin, platform rules    75.5 ps        65.5 ps        69.2 ps
Worst clock pin, kit update rules  81.4 ps        70.9 ps        71.2 ps
Register arrival, mean / skew      614.2 / 31.4   622.5 / 28.9   646.2 / 41.3
ECO stage, setup SS / hold FF      +10.0 / +6.7   +9.4 / +8.2    +10.6 / +7.3
================================== ============== ============== ==============

With the same step on the slice taps' trees the worst pin moved there
(``clkbuf_2_2__f_clock_tap_g_channel_7_u_slice_local_clk``, 69.2 ps) and the registers came
24 ps later, so only the gated trees take it. The layouts of commit 2f44d9f then add the
slice's views from its final database, which moves the top's synthesis and every stage a
little. On them:

======================================== ===================== =====================
Figure, ps (SS / FF)                     04b55c2               2f44d9f
======================================== ===================== =====================
Clock-path slew, worst (limit 71)        75.5 / not measured   54.2 / 47.3
After the kit ECO: clock-path slew       81.4 / not measured   57.8 / 53.5
Top's registers at SS, min / max / mean  597.1 / 628.5 / 614.2 602.6 / 644.7 / 621.9
Worst pair across pins (bound 30)        22.2 / 23.9           21.8 / 19.7
Flat setup SS / hold FF, worst           -1.3 / +7.8           -1.9 / +3.7
Sign-off slack, setup / hold             +2.3 / +8.3           +5.2 / +6.6 (PASS)
After the kit ECO: sign-off slack        +2.8 / +4.6           +14.0 / +6.8 (PASS)
After the kit ECO: flat setup / hold     +0.3 / +4.2           +5.9 / +4.6
After the kit ECO: worst pair            25.7 / 28.8           26.9 / 20.1
Hold buffers at the top                  5,167                 5,206
======================================== ===================== =====================

Flat timing still misses setup at SS, now by 1.9 ps on three host inputs
(``host_rd_ready`` into the collector's port register the worst). The top's own sign-off
passes at +5.2 ps; flat timing takes the budgets' reference register at the mean clock
arrival over every register, the slices' included. It stays in ``signoff/pending``.
Figures of 2f44d9f: ``make measure-top``, ``make measure-eco-top``, ``make flat-clocks``,
``make flat-timing`` and their ECO targets, and the whole sign-off runs of
``runs/signoff_1_1.rst``.


Trunk of BUFx24, commits 6906dc4 to 04b55c2
-------------------------------------------

Built on the slice of commit 0f04215 and the transition limits, the trunk of commit
42d336c put the host's registers 46 ps after the slices' at SS: the host tap hung from the
nearest slice tap and ran back west, and its tree, balanced against its clock gates, was
the deepest. The route stage then delayed every other local tree to it, the insertion came
to about 670 ps at SS, and the route stage missed setup by 66.8 ps on the host inputs, whose
budgets count from a reference register and so lose 5% of the whole insertion on each side.
The host and APB taps now hang from the branch point at the end of runs as long as the
slices' branches, which go on past the tap and come back (``flow_trunk_detour``), and the
trunk is of BUFx24.

======================================== ============= ============= ============= =============
Figure, ps (SS / FF)                     6906dc4       f6f0219       trial         04b55c2
======================================== ============= ============= ============= =============
Trunk buffers, step                      BUFx24, 120   BUFx24, 125   BUFx24, 120   BUFx24, 120
Host and APB runs                        from branch   from branch   from branch   own buffers
Latest slice's registers, clock stage    567.2         534.6         567.1         559.2
Worst pair across pins (bound 30)        20.9 / 23.1   21.5 / 23.6   21.1 / -      22.2 / 23.9
Flat setup SS / hold FF, worst           +2.2 / +4.4   -0.6 / +7.7   +2.2 / +7.3   -1.3 / +7.8
Sign-off slack, setup / hold             +4.6 / +6.4   +5.0 / +7.7   +6.7 / +7.3   +2.3 / +8.3
Clock-path slew at SS, worst (limit 71)  not measured  100.6         76.4          75.5
After the kit ECO: sign-off slack        -0.3 / +4.9   +2.5 / +5.7   -3.6 / +4.4   +2.8 / +4.6
After the kit ECO: flat setup SS         -23.4, -7.7   -5.8          -4.3          +0.3
After the kit ECO: worst pair            23.4 / 22.9   38.4 / -      26.4 / 26.3   25.7 / 28.8
After the kit ECO: clock-path slew SS    not measured  125.2         81.7          81.4
======================================== ============= ============= ============= =============

The trial is the code of commit f6f0219 with buffers every 120 um, not committed. The ECO
of 6906dc4 is that of commit 6c813ae; its worst flat path, -23.4 ps, ran from a slice's
lockup latch into a scan input, a half-cycle path that the functional mode has excepted
since commit 9f8a672, and its host inputs missed by 7.7 ps. Sign-off
slack is ``signoff run ... --only slack`` of each layout; flat figures are ``make
flat-timing``, ``make flat-clocks`` and their ECO targets on those runs' outputs; slew is
the project's clock measure (``make measure-top``, ``make measure-eco-top``). In the
trial the FF run of the flat clock check did not run: a sign-off run of the slice emptied
the folder that it reads. At 125 um the trunk's branch point drove four runs of 120 um,
and the first buffers of the branches read 100.6 ps of clock slew at SS; at 120 um the
host and APB runs' first buffers still read 71.6 and 71.2 ps, and the buffers above the
rotation table's clock gates 76.4 ps, where the tree builder aims at the limit only at the
registers. The host and APB runs now start at buffers of their own and the tree builder
keeps 55 ps over the whole tree (``configure_cts_characterization -max_slew``).

In the ECO layouts the sign-off setup misses were the collector's grant to its port
registers, an 8:1 select over the spine, which sign-off read 14 ps slower than the ECO's own
timer after the kit's coupling rose; the top's ECO now keeps 20 ps of setup over that timer
(``runs/kit_eco.rst``). On the flow's extraction the top's registers across each slice's
pins share on average 54 to 58% of their clock path with the slice's registers, the least
pair 13% (registers that talk with several slices hang on the nearest tap).

In the layout of commit 04b55c2 every pair of registers across a slice's pins is within
30 ps, before and after the kit ECO (``make flat-clocks``, ``make flat-eco-clocks``)::

  SS     func   clk        42.0     34.5    573.7    615.6     -10.7 top                        -22.2  pass
  FF     func   clk        39.3     31.5    370.2    409.5      -8.3 g_channel[7].u_slice       -23.9  pass

The top's flip-flops come at 597.1 to 628.5 ps at SS by the project's clock measure (mean
614.2 ps, against 548.5 ps in release 1.0), and on the flow's extraction the top's
registers across each slice's pins share 53 to 56% of their clock path with the slice's on
average (25 to 48% in release 1.0), the least pair 13%. Flat timing after the ECO is met
(+0.3 ps setup at SS, +4.2 ps hold at FF); before it, four host write inputs miss setup
at SS by up to 1.3 ps (``u_host_wr.port_crc[14]`` the worst), while the top's own sign-off
slack passes at +2.3 ps. The clock measure finds one pin over 71 ps at SS, the input of a
leaf buffer below one of the top's clock gates (``clkbuf_leaf_3__18134_``, 75.5 ps), and
six after the ECO (81.4 ps): the tree builder's limit on the whole tree did not hold below
that gate. Both stand in ``signoff/pending``. Not run on these layouts: a whole sign-off of
the top before or after the ECO.


Trunk and local trees, commit 42d336c
-------------------------------------

The tree builder's single tree gave slice 4's pins top registers from the collector's
status stage, early, to the gated leaf registers, late, and the slice could not be set
within 30 ps of both. The clock stage now builds a trunk by hand (``flow/vpf_top/clock.tcl``,
procedures in ``flow/vpf_top/clock_balance.tcl``): a root buffer beside ``clk``, a run east
to a column 35 um west of the slices, and branches split north and south so that each of
the eight slice taps, level with its slice, is as far from the root as the others; the host
tap (among the registers west of the trunk within the host ports' span) and the APB tap
(among the APB bridge's registers) hang from the nearest slice tap. A slice's ``clk`` pin
hangs on its tap; the top's registers across its pins (found by ``flow_block_partners``),
their clock gates, and every other sink nearest that tap hang below a root buffer of
their own, and registers that talk with several slices go to the nearest tap. The builder
makes one tree below each clock gate and then one below each root (``-clk_nets``, gates
first: named together, the gated branches came 110 ps after the ungated registers of their
tree). Delay buffers at each root bring its registers across the slice's pins (the host
ports' registers below the host tap, all flip-flops below the APB tap) to the latest
slice's registers; the slices are then set as before. The route stage does both again on
the extraction, where the slices' local trees stood up to 40 ps apart though the estimate had
them within 13 ps. Clock nets above the registers route on M6 and M7, the estimate's layers for
them, and the nets at the registers are estimated on M3 and M4 (``flow(clock_estimate_layers)``),
where about half of their length lay in release 1.0 (M2 9%, M3 26%, M4 25%, M5 16%, M6 14%,
M7 10%), in the clock and route stages alike. The trunk nets carry a rule of twice the width
and spacing on M6 and M7, but the router wrote every M6 and M7 segment of them as a taper,
so they run at the default width.

Three layouts were measured (sign-off ``--only slack`` of each for its SPEF, then ``make
flat-clocks`` and ``make flat-timing``; the release figures are those of the clean clone's
runs above, whose layout the flow of commit 34d9c48 rebuilt byte for byte):

======================================== ============= ============= ============= =============
Figure, ps (SS / FF)                     release 1.0   61b604d       c7ff395       42d336c
======================================== ============= ============= ============= =============
Trunk buffer step, host and APB taps     (no trunk)    125 um, root  125 um, tap   85 um, tap
Insertion, mean of the top's flip-flops  548.5         568.1 / 362.6 597.3 / 382.2 639.6 / 398.6
Spread, the top's flip-flops             \-            \-            43.7 / 49.4   35.2 / 42.4
Spread, all registers                    62.4 / 46.5   90.7 / 88.1   55.6 / 49.5   48.2 / 42.4
Worst pair across pins (bound 30)        34.0 / 21.3   48.3 / 43.1   29.0 / 20.5   19.9 / 21.4
Port registers from their mean (30)      29.8 / 19.3   -45.7 / -45.5 15.1 / 11.5   15.1 / 11.5
Path in common, mean of slices' means    25-48%        57-59%        53-59%        57-60%
Path in common, least pair               17%           6%            37%           39%
Flat setup at SS: worst, ends below 0    met           not run       -13.8, 40     -13.8, 3
Flat hold                                met           not run       met           met
Sign-off slack, worst setup / hold       pass          -7.9 / -9.0   -13.8 / +6.4  -13.8 / -0.6
Flow's ECO stage, setup SS / hold FF     \-            +11.1 / +8.7  +10.0 / +3.9  +9.9 / -0.1
Hold buffers (HB cells)                  7,905         8,095         5,344         6,433
======================================== ============= ============= ============= =============

The share of clock path in common is the ECO stage's record on the flow's extraction at
SS: for each of the top's registers across a slice's pins, the arrival where its path
leaves the slice's, over its own arrival; the release figure is the same measure of the
release layout. In 61b604d the nets of the trunk had the names of their buffers, and
sign-off's timer, taking the nets' SPEF nodes for the buffers' pins, dropped their
parasitics; the nets are named apart since. There the host and APB taps hung from the
root behind chains of up to 13 delay buffers, whose delay falls at FF much more than the
trunk's wires do, so that at FF their registers came 100 ps before the slices' taps' and
the host port registers 45 ps before the top's mean.

``make flat-clocks`` passes at both corners in 42d336c::

  SS     func   clk        48.2     41.5    621.7    669.9      15.1 g_channel[6].u_slice       -19.9  pass
  FF     func   clk        42.4     34.5    380.1    422.5      11.5 g_channel[6].u_slice       -21.4  pass

``make flat-timing`` fails at SS in the functional mode on three ends, and
``tests/check_route.sh`` on the ECO stage's hold at FF::

  SS     func   top to top          -13.8      23.4       3       0  FAIL
  check_route: FAIL vpf_top ff hold slack -0.1 ps

The three setup ends are the collector's second status stage of channel 7
(``u_collector.g_channel[7].sts_stage2[*]``), placed at y = 637 um, 546 um north of its first
stage beside slice 7: the first stage hangs on slice 7's tap, the second on slice 2's, so
the two share the clock path only to the first buffer after the root, and variation takes
about 5% of 600 ps on each side; the flow's timer put the worst setup at +9.9 ps. The ECO stage's trimming of hold buffers left ``u_host_wr.port_data[63]`` at
-0.1 ps hold at FF (sign-off: -0.6 ps). The insertion rose by 91 ps over release 1.0: the
slices' registers come their own 230 ps after their pins, the pins come after the trunk
(about 340 ps at SS to a tap at the 85 um step, on the estimate), and every other tree waits for them.

Not run: the kit ECO of these layouts and ``make flat-eco-clocks``; a whole sign-off run of
the top (only its slack group, which fails as above); the slice, unchanged, had its slack
group run for its SPEF (pass). Hold buffers are counted by ``make hold-buffers`` (``tests/hold_buffers.py``)
by the first other cell that each chain reaches: in 42d336c 574 into scan inputs, 1,494
into D pins, 2,266 through logic, 12 into output ports, 2,087 into slice pins (release 1.0:
477, 2,506, 2,274, 850, 1,798); these classes are not those of the table below, which was
counted another way.

Layouts of commit 6a0e55e
-------------------------

The tree is the tree builder's, built for skew alone (``-no_timing``) with no skew spent on
purpose (``-max_skew 0``), so that repair keeps it; each slice's ``clk`` pin keeps the
leaf buffer that the builder gives it. The slice's views give, for each pin, the earliest
and latest clock arrival at the registers behind it and the mean over its flip-flops; the
top finds its own registers beyond each slice pin and delays each slice with buffers of the
tree's kind, then buffer flavours, until its flip-flops come with the top's as far as that
keeps every pair across its pins within 25 ps (``flow/vpf_top/clock_balance.tcl``). The
clock stage does this on estimated wires, the route stage again on the extraction before
its repair. Where the estimate put the slices on the routed layout (``eco`` stage's log):
-5.5 to +4.7 ps from their settings, least pairs 17.7 to 25.6 ps.

``make flat-clocks`` on the clean clone's layouts, in ps:

======================= =============== ===============
Figure                  SS              FF
======================= =============== ===============
Spread, all registers   62.4            46.5
Spread across pins      55.4            41.4
Worst pair across pins  34.0 (slice 4)  21.3 (slice 4)
Other slices' pairs     17.5 to 26.1    11.3 to 18.8
Top port registers from 29.8            19.3
their mean (bound 30)
======================= =============== ===============

The check fails at SS on slice 4: its ``sts_clearing`` register against the collector's
``g_channel[4].sts_stage1[10]``, 34.0 ps apart. The top's registers across slice 4's pins
spread from the collector's status stage, early, to the gated leaf registers, late, so
widely that the balance's estimate put the least pair it could reach at 25.6 ps; flat
timing reads it 8 ps wider. Against commit 824ab61 the worst pair fell from 58.6 to 34.0 ps
at SS and from 40.4 to 21.3 ps at FF, and the top's own registers spread over 62.4 ps
against 76.9. Tried and dropped on the way, each on a rebuilt layout of this tree: moving a
slice's pin up the tree hung it on far nets whose long wires slowed every register under
them (the top's registers then came 230 ps later); centring each slice on the pairs alone
met the pair bound at SS (26.2 ps) but made the slices' registers come 11 ps after the
top's on average, and flat timing then missed host write inputs by 6.5 ps.

Earlier layouts
---------------

Flat, the slices' registers came 62 ps after the top's at SS in the layout of commit
a18acac (``runs/flat_timing.rst`` of that commit), and the top needed chains of hold
buffers on every path into the slices. The causes, found in this order:

1. The slice's views were written from an extraction that was never handed to the timer,
   so every arc lacked its wires. The SS view gave the slice's registers an insertion of
   183 ps (``max_clock_tree_path``) where the slice's own routed timing gives 259 ps, and its
   ``clk`` to ``hs_rd_valid`` 310 ps where flat timing read 463 ps. The views now time on
   the extracted wires (commit b4b188a), and the view session writes the mean arrival at the
   slice's registers beside each Liberty file (``vpf_slice_SS.insertion``, 254.2 ps).
2. The tree builder counts the view's insertion delay, which is still its own, so the top's
   clock stage hangs each slice's ``clk`` pin on a buffer of its own and tries it one to four
   buffer levels up the tree, keeping the level where the slice's registers (pin arrival plus
   the measured insertion) come closest to the top's mean (``flow/vpf_top/clock_balance.tcl``).
3. That stage times on estimated wires. In one layout the extracted top then put the slices
   53 ps late, in another close to the estimate, so the top's ECO stage measures the
   lateness again on the extracted layout and moves a slice on when it is more than half a
   level (10 ps) late.

Figures of ``make flat-clocks`` (``tests/flat_clocks.tcl``), mean late-and-early midpoint of
the slice's 422 registers on its boundary against the 923 top registers they talk to:

======================== ===================== =====================
Slices' registers         a18acac, SS / FF      664f46e, SS / FF
======================== ===================== =====================
Against the top's         +40 to +73 ps /       -36 to -2 ps /
registers beyond          +26 to +45 ps         -17 to +4 ps
Worst pair across the     99.9 ps / 65.6 ps     54.7 ps / 28.3 ps
boundary (bound 30 ps)
Spread, whole block       129.4 ps / 86.2 ps    76.2 ps / 49.7 ps
======================== ===================== =====================

In the layout of commit 824ab61 the worst pair is 58.6 ps at SS and 40.4 ps at FF, and the
spread over the whole block 76.9 ps and 56.7 ps. The slices now come slightly early, and
the balance only moves a slice earlier: a slice that is early stays where the clock stage
put it. Both corners are over the 30 ps that the plan's budgets assume, so ``make
flat-clocks`` fails and stands in the pending list. Flat setup and hold across the
boundaries are met in both modes at both corners in commit a8726af; in 824ab61 two paths
miss setup at SS (``runs/flat_timing.rst``).

Hold buffers
------------

Counted in the final netlists by the first cell that each chain of hold buffers reaches:

================================= =========== ===========
Hold buffers (HB cells)           Slice       Top
================================= =========== ===========
a18acac                           2,715       10,358
664f46e                           2,853       7,332
into scan inputs (shift mode)     1,244       759
into registers' D pins            331         2,779
through logic into registers      681         1,646
into output ports                 571         2,081
into SRAM pins or slice pins      26          67
================================= =========== ===========

The scan hops need them because neighbouring flip-flops of a chain sit on different leaves
of the tree. The slice's inputs need them because its budget gives them a minimum delay of
0 ps outside, and its channel outputs because they hold 30 ps longer than the codec needs.
The top's port paths need them against the codec's and the host's zero hold time, and the
paths into the slices against the slices' registers that still come early.
