Top sign-off
============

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

SECOND_RUN
