The project's own checks
========================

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
Clock-path slew                  only if an SDC limits it not limited by any SDC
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
