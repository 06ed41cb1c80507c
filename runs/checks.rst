The project's own checks
========================

Every setup and hold slack and every power figure in this record is an estimate. It rests on
the SRAM's only timing view, which is at typical conditions and whose delays the
constraints derate by 10% (late x1.10, early x0.90) at every corner.

``make measure-slice scan-slice measure-top scan-top THREADS=2`` on the final databases and
netlists of commit a18acac. Each check is seen to fail on bad inputs by ``make
measure-selftest`` and ``make scan-selftest`` (in CI) and ``make flat-selftest``; flat timing
is in ``runs/flat_timing.rst``. Every check passed.

================================ ======================== ============================
Check                            Limit                    Result
================================ ======================== ============================
Slice utilization, floorplan     63% +- 1 point           63.55% (65.75% final)
Top utilization                  reported                 53.78% floorplan, 54.42% final
SLVT share, slice                25%                      1,417 of 27,415 cells, 5.17%
SLVT share, top                  25%                      6,026 of 59,072 cells, 10.20%
SLVT share, whole block          25%                      17,362 of 278,392 cells, 6.24%
Channels between slices          10 um                    8.91 um, all seven
Top aspect                       2.7 to 3.3               2.997 (958.77 x 319.95 um)
Banned cells of the kit update   reported (0 after ECO)   slice 15,872, top 26,102
Slice clock skew, SS / FF        10% of the period        22.6 ps / 18.4 ps
Slice insertion, SS / FF         reported                 289.1 ps / 176.0 ps
Top ``clk`` skew, SS / FF        10% of the period        56.8 ps / 43.0 ps
Top ``clk`` insertion, SS / FF   reported                 602.0 ps / 373.5 ps
Top ``pclk`` skew, SS / FF       10% of the period        14.6 ps / 11.3 ps
Clock-path slew                  71 ps (every SDC)        see Clock-path slew below
Scan flush, slice                every chain shifts       8 of 8 (880 and 881 flops)
Scan flush, top                  every chain shifts       70 of 70, pclk 0, 2.5, 7.5 ns late
================================ ======================== ============================

Utilization counts cells, taps and macros over the core, fill and decaps aside. The slice
is sized at 63% from its synthesized netlist; scan, the tree, repair and the port buffers
add 2.2 points. The top's outline is set by the slice column and its 3:1 aspect, so its
utilization is reported only.

The skew bound, 10% of the period, is the project's own: the requirements set none, and
sign-off holds the registers on port paths to 5% or 30 ps of the mean. Skew and insertion
are the registers' rising arrivals with the 5% derates, on extracted wires, in the
functional mode (shift gives the same arrivals). At the top the slices' ``clk`` pins come
182 to 229 ps before the top's registers at SS, which is the slices' own insertion; flat,
their registers come 62 ps after the top's (``runs/flat_timing.rst``).

The scan flush traces every chain in the final netlist, compares it with the stitch
report, and shifts a random sequence through all chains at once in poppy with the kit's
cell models, without delays: it shows connectivity, scan enables, the open clock gates and
the lockup latches, not hold timing.

Clock-path slew
---------------

Until commit fd53473 no SDC set a transition limit, and the clock measure printed that the
clock-path slew was not limited and passed. Each SDC now sets a data limit of 320 ps, the
top of the standard cells' tables, and a clock-path limit of 71 ps on each clock, 10% of
``clk``'s period; the shift mode and ``pclk``, whose 10 ns would allow 1,000 ps, beyond the
tables, keep the same 71 ps. ``tests/measure_clock.tcl`` reads the slew at every pin of
each clock's network (buffers and inverters, clock gates and muxes, the clock pins of
registers and macros) at SS and FF in both modes, on wires extracted with the rules that
``MEASURE_RULES`` names: the platform's for the frozen layouts (``make measure-slice``,
``make measure-top``), the kit update's for the ECO layouts (``make measure-eco-slice``,
``make measure-eco-top``). A pin over the limit fails, with the ten worst named, and so
does a clock without a limit. ``make measure-selftest THREADS=4`` at commit 9f6c9f5 sees it
fail on a missing rules file, a 20 ps limit (7,277 pins over), constraints without the
limit, and the rebuilt slice with its busiest leaf buffer made a BUFx2 (``clkbuf_leaf_20_clk``,
64 loads: 225.1 ps at SS against 71, 65 pins over); on the release slice the same case
read 172.1 ps.

The measure of commit 7c0f9e8 was run first on the layouts of commit 34d9c48, built
without the limits (the release layouts and their ECO layouts), then by
``make -k measure-slice measure-top THREADS=4`` at commit 7c0f9e8, which rebuilt both
levels from synthesis, since every stage reads the SDC. The tree builder takes the
clock-path limit as its aim: the slice's leaves aimed at 54.7 ps at the registers, where
the top's had aimed at 37.8 ps, the libraries' pace, before it. Worst slew, SS / FF,
equal in both modes:

================================ ==================== ======================= ============
Layout                           ``clk``              ``pclk``                Over 71 ps
================================ ==================== ======================= ============
Slice, 34d9c48                   56.2 / 41.8 ps       none                    0
Slice after the ECO, 34d9c48     61.1 / 44.7 ps       none                    0
Top, 34d9c48                     76.2 / 64.0 ps       61.1 / 54.4 ps          59 at SS
Top after the ECO, 34d9c48       82.3 / 69.1 ps       65.8 / 58.5 ps          72 at SS
Slice, rebuilt at 7c0f9e8        60.4 / 54.2 ps       none                    0
Top, rebuilt at 7c0f9e8          62.0 / 53.1 ps       40.7 / 33.8 ps          0
================================ ==================== ======================= ============

In the top of 34d9c48 the 59 pins over at SS were the clock pins of 56 of the rotation
table's clock gates (``u_rot_table.g_word[*].g_byte[*].u_gate.u_icg/CLK``, up to 74.3 ps)
and the inputs of three leaf buffers (``clkbuf_leaf_0__18138_/A`` 76.2 ps,
``clkbuf_leaf_1__18138_/A`` 75.6 ps); the ECO's higher wire capacitance took the worst to
82.3 ps. The rebuilt slice reads 60.4 ps at SS on its buffers, 51.7 ps on its clock gates,
55.9 ps at its registers and 28.5 ps at its SRAMs; the rebuilt top 62.0, 57.3, 53.8 and
18.4 ps (the slices' ``clk`` pins). Skew at SS / FF moved with the trees: slice 28.1 /
17.2 ps (36.8 / 28.3 before), top ``clk`` 43.1 / 37.4 ps (50.2 / 32.9), ``pclk`` 20.3 /
14.3 ps (13.7 / 9.7).

``signoff run signoff/vpf_slice.toml --only electrical,sdc -j 4`` and the same of
``signoff/vpf_top.toml`` on the rebuilt layouts at commit 7c0f9e8 passed both checks at
both levels (SIGNOFF PARTIAL, as ``--only`` gives), and their timer's constraints hold the
limits (``set_max_transition 0.320000 [current_design]``, ``set_max_transition
-clock_path 0.071000 [get_clocks {clk}]``, and at the top the same on ``pclk``). Their slew
reports name data pins (slice 261.6 ps, top 232.1 ps, against 320), while their register
clock pins reach 54.6 and 51.3 ps, within 20 ps of 71: the stand-alone OpenSTA 3.1.0 on the
slice's netlist keeps clock pins at 320 ps under a ``-clock_path`` limit and applies only a
limit set on the clock without it, which would hold the clock's data paths too. The
clock-path limit is therefore checked by this measure, not by sign-off's electrical check.

Not run: the ECO of the rebuilt layouts (the ECO layouts measured are those of 34d9c48),
the whole sign-off of the rebuilt layouts, and the scan, pin and flat checks on them. The rebuilt layouts are not the release
layouts: synthesis now gives the slice 23,287 cells (23,008 before) and its core grew to
19,646.6 um2.
