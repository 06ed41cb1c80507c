Flat timing of the top with its slices
======================================

``make flat-timing`` (``tests/flat_timing.tcl`` in laypnr, one corner and one mode a
session, 2 threads, about 15 s a session) times the top with its eight slices flat, from
the sign-off outputs of both levels: the top's ``layout/final.v`` and
``parasitics/CORNER.spef``, and the slice's, read eight times with ``read_spef -path``.
The constraints are the top's, with the locked uncertainties and clocks propagated. Paths
are sorted by the level of their launching and capturing registers.

Layout of commit a8726af (slice of c115783, top of a8726af), worst slack in ps. The
top's M8 straps of that layout broke a spacing rule of the kit's deck, and the layout of
commit 824ab61, with the straps redrawn, misses by a little (see the end)::

    corner mode   class               setup      hold setup<0  hold<0  verdict
    SS     func   top to top            6.5      21.8       0       0  pass
    SS     func   top to slice         46.9     175.6       0       0  pass
    SS     func   slice to top         15.2      78.7       0       0  pass
    SS     func   inside a slice       45.2      27.0       0       0  pass
    SS     func   top ports             5.4      44.3       0       0  pass
    SS     shift  all paths          4158.0      21.8       0       0  pass
    FF     func   top to top          257.7       9.9       0       0  pass
    FF     func   top to slice        345.2      68.4       0       0  pass
    FF     func   slice to top        310.9      30.8       0       0  pass
    FF     func   inside a slice      311.6       9.9       0       0  pass
    FF     func   top ports           139.7       2.5       0       0  pass
    FF     shift  all paths          4396.4       2.6       0       0  pass

No path misses in either mode at either corner; no path runs from one slice to another.
Every scan port (6 chains at the top, 8 in each slice) is timed for setup and hold in
shift mode into its own level. Hold inside a slice reads 9.9 ps at FF flat, against 4.7 ps
in the slice's own run, whose worst hold is an input into its port register with the
outside minimum of 0 ps that the slice assumes.

Before
------

=================================== ======================= ============================
Figure                              a18acac                 a8726af
=================================== ======================= ============================
SS setup, all paths                 -320.8 ps (1,636 ends)  +5.4 ps
SS setup, slice to top              -124.1 ps               +15.2 ps
FF hold, all paths                  -4.0 ps (8 ends)        +2.5 ps
=================================== ======================= ============================

The causes and fixes, in the order found:

- The slice's pins carried hidden wire: 383 of 418 ports had more than one gate or a long
  net behind the pin (``ch_rd_acc`` 24.9 fF). Each port now has one buffer beside its pin
  and its port registers fenced by the edge (``runs/slice_boundary.rst``).
- The slice's Liberty views lacked every wire: the extraction was never handed to the
  timer, so the views read 65 ps short of the slice's tree and 150 ps short on
  ``clk`` to ``hs_rd_valid``. They now time on the extracted wires.
- The slices' registers came 51 to 73 ps after the top's. The top now balances each slice's
  pin to the slice's measured register arrival (``runs/top_clock.rst``).
- Two spine-stage registers of each half were never fenced, since their names' escaped
  brackets did not match the fence patterns: ``u_distributor.slice_abort_valid[7]`` stood
  510 um from its slice (-237 ps in the flow).
- ``rst_n`` reached slice 0's synchronizer 62 ps after its one-period bound: the top's SDC
  now gives the top 450 ps of it to each slice's pin.

Commit 824ab61
--------------

The top of commit 824ab61 (M8 straps of 0.83 um, 1 um apart, and stacks of eight cut rows)
misses flat setup at SS on two endpoints, both met in both modes at FF and in shift:

- top to top, -6.8 ps: ``u_collector.g_channel[7].sts_stage1[3]`` to ``sts_stage2[3]``, the
  status stage from slice 7's leaf up the south half of the spine, a long wire repaired with
  small buffers;
- top ports, -0.9 ps: ``ch_wr_ready[1]`` into ``g_channel[1].u_slice``, whose ready enables
  every register of its port.

Flat timing stands in the pending list with these figures.

``make flat-clocks`` (``tests/flat_clocks.tcl``) still fails on both layouts: the worst
pair of registers across a slice boundary is 71.7 ps apart at SS and 52.2 ps at FF (58.6 and
40.4 ps in commit 824ab61), over the 30 ps that the plan's budgets assume, and a top
register on a port path lies 30.7 ps from the top's mean in commit a8726af. Timing across the boundary is met all the same. The check
stands in the pending list.
