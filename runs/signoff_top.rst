Top sign-off
============

Every setup and hold slack and every power figure in this record is an estimate. It rests on
the SRAM's only timing view, which is at typical conditions and whose delays the
constraints derate by 10% (late x1.10, early x0.90) at every corner.

First whole run
---------------

``make signoff-top THREADS=8`` on the layout of commit b2c451f (``runs/route_top.rst``),
after the slice's passing run. It was stopped after 64 minutes, before drc, levels, goals
and record had run, because its timing could not finish::

    FAIL  structure    3 of 6 items passed
        fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_1_1, scan_lockup_1_2
        fail constant_output: host_rd_off[0]
        fail unread_input: apb_paddr[0], apb_paddr[1], apb_penable, apb_pprot[0], apb_pprot[1] and 1 more
    FAIL  crossings    2 of 4 items passed
        fail unlisted/func: 4908 crossings with no [[crossing]] entry
        fail reset/rst_n: rst_n reaches g_channel[0].u_slice.rst_n, which is no flip-flop, ...
    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 4.2671 % (at most 2.25), 29.9 mV at g_channel[7].u_slice (228.551, 56.15)
        fail drop/VSS: 2.3441 % (at most 2.25), 16.4 mV at g_channel[0].u_slice (228.537, 902.619)
    ERROR parasitics, slack, clocks, electrical, sdc, constrained, corners, exceptions
        error run: openroad had not finished after 60 minutes; see timing/shift/SS/sta.log

lock, size, design, placement, rtl, bench, equiv, coverage, power (823 mW), grid, gatesim,
macros, lvs, routing and mutants passed.

Causes and fixes (commit 00769cd):

- Timing. The shift constraints turned off hold between ``clk`` and ``pclk`` through every
  ``D`` and ``ENA`` pin, which made a 3.7 MB effective SDC, and the timer of the shift mode at
  SS never finished writing its endpoints. The shift mode now names the same crossings as
  the functional mode (the request into its synchronizer, the held request words, the
  acknowledge, interrupt and reset synchronizers, the held response words), bounded by one
  shift period.
- Structure. The lockup latches, the always-even ``host_rd_off[0]`` and the APB inputs that
  the design ignores (``apb_paddr[1:0]``, ``apb_penable``, ``apb_pprot``) are listed under
  ``[[allow]]`` with their reasons, as ``doc/interface.rst`` specifies them.
- Crossings. The run's drafts named the APB handshake, its held words, the core reset into
  ``pclk``, and each slice's ``rst_n`` and scan inputs; each is listed under ``[[crossing]]``.
  A slice's ``rst_n`` goes to its own reset synchronizer, which the slice's own run checks.
- IR drop. The drop lay in the M8 and M9 mesh between the bump pads and the slices, which
  draw 0.79 W of the die's 0.82 W: the cells of the spine read 2 to 4 mV, the slices 29.5 mV.
  M8 and M9 are at most 2 um wide, so the 1.6 um pairs were made twice as dense (every 5.5 um
  on M8, still repeating with the slices, and every 5.4 um on M9). On that layout
  ``signoff run --only power,ir`` gave 2.22% on VDD and 1.42% on VSS.

Second whole run
----------------

``make signoff-top THREADS=8`` on the layout of commit a18acac, after the slice's passing
run of the same commit, 70 minutes (the top's DRC on 615 of its 3,072 windows took 25 of them).
The verdict::

    SIGNOFF FAIL vpf_top (not signed off): 26 passed; failed: drc, slack; open: crossings;
    not applicable: frozen, antenna, rebuilt, faults, record

================================ ========================================================
Check                            Result
================================ ========================================================
structure, design, placement     pass (the allowed latches, constant output and inputs)
rtl, equiv, bench, coverage      pass; coverage 100% of lines, 99.7% of branches
mutants                          pass, 30 of 30 and 20 of 20
crossings                        open: the reset check stops at the slices' ``rst_n`` pins
slack                            fail: setup -3.7 ps at SS on 13 host write inputs
                                 (``host_wr_data[54]`` to ``u_host_wr.port_data[54]``
                                 the worst, 25.6 ps in all); hold met at every corner
corners, clocks, sdc, exceptions pass
constrained, parasitics          pass
electrical                       pass (scan_en's tree now within the slew limit)
power, ir                        pass; 824 mW; drop 2.22% on VDD, 1.42% on VSS (limit 2.25%)
grid, macros, lvs, routing       pass
gatesim                          pass
drc                              fail: 5,820 markers of M6.W.2 (M6 at most 640 nm wide
                                 across) and 926 of V7.M7.EN.1 (V7 enclosure by M7), at
                                 the power via stacks between the spine's M5 and the M8
                                 straps
levels, goals                    pass; the slice's run passes; aspect 2.997
record                           18 figures written to ``runs/signoff.csv``
================================ ========================================================

The setup miss is the ECO's: the flow's timer read +0.1 ps after the ECO took out three
hold buffers, and sign-off's extraction reads 3.8 ps worse on these inputs, each behind
hold buffers for the 0 ps hold of the host port budget. The next ECO round needs a setup
margin over the flow's timer. The reset check's fault is listed with a reason that starts
with 'tool:'.

The DRC markers lie in the spine, where the M8 straps (1.6 um) cross its M5 straps: pdngen
builds each via stack from M5 to M8 with M6 and M7 pads as wide as the M8 strap, which
breaks M6's 640 nm width limit across the strap and leaves V7 short of its enclosure. The
stacks over the slices land on the slices' M5 the same way, so the fix is in the connect
rules of both grids (fewer rows of cuts, ``add_pdn_connect -max_rows``), followed by a new
route, since the stacks block M6 and M7 differently. It was found in the last run of this
pass and is not fixed; the slack miss and both rules stand in ``signoff/pending``.

The drop with the slice's share: 0.27% + 2.22% = 2.49% on VDD and 0.27% + 1.42% = 1.69% on
VSS, within the 3% of the requirements.
