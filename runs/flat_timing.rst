Flat timing of the top with its slices
======================================

Every setup and hold slack and every power figure in this record is an estimate. It rests on
the SRAM's only timing view, which is at typical conditions and whose delays the
constraints derate by 10% (late x1.10, early x0.90) at every corner.

``make flat-timing`` (``tests/flat_timing.tcl`` in laypnr, one corner and one mode a
session, 2 threads, about 15 s a session) times the top with its eight slices flat, from
the sign-off outputs of both levels: the top's ``layout/final.v`` and
``parasitics/CORNER.spef``, and the slice's, read eight times with ``read_spef -path``.
The constraints are the top's, with the locked uncertainties and clocks propagated. Paths
are sorted by the level of their launching and capturing registers.

Layouts of commit 6a0e55e, from the clean clone's ``make signoff``
(``runs/signoff_slice_4.rst``, ``runs/signoff_top_4.rst``), worst slack in ps::

    corner mode   class               setup      hold setup<0  hold<0  verdict
    SS     func   top to top           31.3      21.3       0       0  pass
    SS     func   top to slice         62.7     155.7       0       0  pass
    SS     func   slice to top         45.3      86.3       0       0  pass
    SS     func   inside a slice       36.2      27.4       0       0  pass
    SS     func   top ports             8.7      59.9       0       0  pass
    SS     shift  all paths          4231.9      21.3       0       0  pass
    FF     func   top to top          249.5      10.1       0       0  pass
    FF     func   top to slice        354.4      61.7       0       0  pass
    FF     func   slice to top        321.9      36.5       0       0  pass
    FF     func   inside a slice      289.5       9.9       0       0  pass
    FF     func   top ports           144.7      17.8       0       0  pass
    FF     shift  all paths          4428.0       9.9       0       0  pass

No path misses in either mode at either corner; no path runs from one slice to another.
Every scan port (6 chains at the top, 8 in each slice) is timed for setup and hold in
shift mode into its own level. The port budgets of the flat design count from the mean
arrival over all its registers, 74,000 of them, most in the slices. In a layout of the
same tree whose slices' registers came 11 ps after the top's on average (each slice's
clock centred on the pairs across its pins), host write inputs missed setup by 6.5 ps here
while the top's own run passed them; the balance now brings the slices' registers with
the top's as far as the pairs across their pins allow (``runs/top_clock.rst``).

Layout of commit a8726af (slice of c115783, top of a8726af), for comparison: SS setup
+5.4 ps (top ports) and FF hold +2.5 ps (top ports), both modes met. The layout of commit
824ab61 missed setup at SS by 6.8 ps on slice 7's status stage up the south spine and by
0.9 ps on ``ch_wr_ready[1]``.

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

These misses are gone in the layouts of commit 6a0e55e (above), and flat timing has left
the pending list. ``make flat-clocks`` still fails there, on slice 4 at SS
(``runs/top_clock.rst``).
