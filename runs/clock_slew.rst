Clock-path slew on sign-off's extraction
========================================

Every SDC sets ``set_max_transition -clock_path 71 [get_clocks clk]`` (and the same on
``pclk`` at the top): 10% of ``clk``'s 714 ps period. ``make measure-top`` and
``make measure-eco-top`` read the slew at every pin of each clock's network against it,
on openroad's extraction of the final DEF with the kit's via resistance (the setRC.tcl
beside the rules), as sign-off extracts a layout. Sign-off's own electrical check does not
judge this limit: its slew items compare every pin with the SDC's data limit of 320 ps.

Result
------

Commit 02fddfb lays the top out again from its clock stage and changes the kit update's
repair placement (below). The slice and its ECO layout are unchanged: the slice's ECO DEF
rebuilt at 02fddfb is byte for byte the one of 2f44d9f. Worst clock-path slew, SS, both
modes (FF in brackets), from ``make measure-top`` and ``make measure-eco-top``:

===================  =================================  ===========================
Layout               top of e9fb5aa, ECO of abf6ae4      02fddfb
===================  =================================  ===========================
slice                57.0 ps (35.4)                     57.0 ps (35.4), unchanged
slice after the ECO  59.1 ps (38.2)                     59.1 ps (38.2), unchanged
top                  72.3 ps (62.4), 2 pins over 71     60.5 ps (55.9), 0 over
top after the ECO    78.1 ps (69.0), 4 pins over 71     62.2 ps (57.3), 0 over
===================  =================================  ===========================

The pins that were over, and the same places on the new layout. Slice 0's tree has other
buffers now: its worst first-level load was
``clkbuf_2_1_0_clock_tap_g_channel_0_u_slice_local_clk/A`` and is
``clkbuf_1_0_0_clock_tap_g_channel_0_u_slice_local_clk/A``.

============================  ==================  ==================
Pin                           e9fb5aa / abf6ae4   02fddfb, pre / ECO
============================  ==================  ==================
slice 0's tree, first level   72.3 / 78.1 ps      37.7 / 41.7 ps
``clock_trunk_s_1/A``         69.8 ps / moved     43.8 / 50.2 ps
``clock_trunk_s_2/A``         34.1 / 71.9 ps      36.3 / 42.8 ps
``clock_tap_apb_out_1/A``     55.1 / 71.4 ps      42.3 / 51.0 ps
============================  ==================  ==================

The worst pins now are the inputs of the leaf buffers below one of the top's clock gates
(``clkbuf_leaf_11__18243_/A``, 60.5 ps, and 62.2 ps after the ECO), driven by a BUFx16f
over 55 um, and the registers of the host tap's largest leaf (63 loads, 56.6 and 60.6 ps).
No clock buffer was moved by the ECO's clock-slew stage.

Causes
------

The flow judges clock slew on laypnr's parasitics: the tree builder on its estimate, the
route and ECO stages on laypnr's extraction. On long wires of M6 and M7 that reads 5 to
8 ps below openroad's. On ``clknet_0_clock_tap_g_channel_0_u_slice_local_clk`` laypnr's
extraction gave 72 resistors of at most 50 ohms and 27.1 fF, openroad's 31 resistors, one
of 1,200 ohms (96 um of M7), and 28.1 fF; the total resistance is the same (3,126 against
3,152 ohms). What the flow reads as 66 ps can so be over the limit at sign-off.

Three places of the top came that close:

- The first buffer of slice 0's local tree drove 203 um of wire to five loads, two of them
  110 um south. The tree builder spaces buffers only in the trees below clock gates.
- The trunk's branch point, one BUFx24, drove both 80 um branch runs and the starts of the
  host's and APB's runs: the first southern trunk buffer read 69.8 ps, and the ECO's
  clock-slew stage moved it 20 um north, which lengthened the wire to
  ``clock_trunk_s_2`` from 84.1 to 110.1 um (71.9 ps after the ECO).
- The host's and APB's runs had buffers 98 to 118 um apart. Their first wires run north
  beside the trunk and the spine's buses on M7, with up to 14 fF of coupling, so they read
  from 55 to 67 ps and moved by up to 16 ps when the ECO routed neighbouring nets again
  (``clock_tap_apb_out_1/A``, 55.1 to 71.4 ps, with its own wire unchanged).

Fix
---

- ``flow/vpf_top/clock.tcl``: the root buffer drives three BUFx24 at the branch point. Two
  start the slices' branches, the third drives the host's and APB's runs. The buffer count
  from the root to each tap stays at eight, so the latest slice's registers stay at
  557.5 ps at SS (559.5 before).
- ``flow/vpf_top/clock_balance.tcl``: the host's and APB's runs have a buffer at most every
  80 um (``flow(detour_step)``), and their first nets take the trunk's routing rule.
- The trees below the local roots are built with buffers at most 60 um apart, as those
  below the clock gates were.
- ``flow/eco/common.tcl``: in the kit update's repair, a resized cell that legalizing puts
  more than 10 um from its place takes its old master and place back. On the new top the
  setup repair had resized three host port registers and the legalizer put them 73 to
  79 um south, out of the packed west edge; their leaf clock net, routed again out to them
  with 79 um of M7, read 75.8 ps after the ECO. The slice's ECO has no such cell (largest
  displacement 7.7 um), so its layout is unchanged.

Flow timing, laypnr's extraction (``timing:`` lines of the logs):

=========================  ===================  ================
Stage                      e9fb5aa / abf6ae4    02fddfb
=========================  ===================  ================
top, eco stage, SS setup   +9.8 ps              +10.1 ps
top, eco stage, FF hold    +10.4 ps             +7.8 ps
kit ECO repair, SS setup   +13.5 ps             +3.4 ps
kit ECO repair, FF hold    +8.8 ps              +9.5 ps
=========================  ===================  ================

The kit ECO aims at 20 ps of setup in its own timer and reached 3.4 ps; 71 resized cells in all took
their old master back over the repair's passes (9 rounds).

Sign-off
--------

Whole runs, one at a time in one build, on the layouts of 02fddfb: the slice's and the
slice ECO's (``signoff run`` with ``-j 5``, the same DEFs as before), then
``make signoff-top THREADS=8`` and ``make signoff-eco-top THREADS=12``, both with
``--record``::

    SIGNOFF PASS vpf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vpf_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  slack        42 of 42 items passed, 517 s
    PASS  drc          3 of 3 items passed, 5460 s
    SIGNOFF PASS vpf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  drc          3 of 3 items passed, 3990 s
    SIGNOFF PASS vpf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

==================================  =====================  =====================
Figure (SS unless named)            e9fb5aa, ECO abf6ae4   02fddfb
==================================  =====================  =====================
Top sign-off slack, setup / hold    +7.7 / +2.4 ps         +6.4 / +5.7 ps
Flat setup SS / hold FF, worst      +2.8 / +2.4 ps         +4.8 / +5.7 ps
Flat clocks, worst pair SS / FF     19.7 / 18.3 ps         22.5 / 20.4 ps
Top cells without fill, hold bufs   57,666, 6,434          56,685, 5,781
SLVT, top / whole block             13.62 / 12.56%         12.40 / 12.31%
Power at TT (workload)              831.3 mW               831.3 mW
Static drop, VDD / VSS              2.214 / 2.102%         2.21 / 2.10%
After the ECO: power                842.7 mW               843.1 mW
After the ECO: drop, VDD / VSS      2.24 / 2.12%           2.24 / 2.12%
After the ECO: sign-off slack       +8.7 / +4.3 ps         +7.9 / +4.0 ps
After the ECO: flat setup / hold    +2.1 / +4.9 ps         -3.5 (1 end) / +3.9 ps
After the ECO: worst pair SS / FF   21.2 / 18.5 ps         28.5 / 19.0 ps
After the ECO: SLVT whole block     12.47%                 11.96%
==================================  =====================  =====================

Slice sign-off on the same build: setup +5.7 ps, hold +5.6 ps; after the ECO +3.4 ps and
+7.7 ps. ``make scan-top``, ``make pins-top``, ``make frozen-places-top`` and
``make frozen-places-slice`` pass. A clean-clone CI dry run of 02fddfb (``env -i``, empty
home, ``bash .ci/run``) gave 34 passed, 0 failed.

Trials that decided the fix
---------------------------

Each in a build of its own from the committed top's groute database, measured as above:

- Buffers of their own for the slices' branches, driven by the branch point's buffer: the
  first trunk buffers fell to 39.8 and 40.5 ps, but one more buffer stood before every slice, the latest slice's
  registers came at 578.1 ps (559.5), and the flow's eco stage left the host inputs 7.3 ps
  short of hold at FF. The APB run's first wire, 102 um, read 67.1 ps. Its kit ECO put
  resized cells up to 86 um away and read 87.2 ps at host register clock pins.
- The same with the local trees' buffers at most 45 um apart: 70.1 ps at SS before the ECO,
  worse than 60 um.
- An earlier trial, before this fix, drove the three longest first-level tree nets from
  BUFx24: 67.8 ps before the ECO, and 85.9 ps at a host register clock pin after it, for
  the same displaced registers.

Open
----

- Flat timing of the ECO layouts (``make flat-eco-timing``) misses by 3.5 ps of setup at SS
  at one end, ``host_wr_crc[5]`` into ``u_host_wr.port_crc[5]$_DFF_P_``, where the kit
  update's repair stopped at +3.4 ps in its own timer against the 20 ps that it aims at
  (``signoff/pending``). The layouts of e9fb5aa and abf6ae4 met it by 2.1 ps. Before the
  ECO flat timing is met (+4.8 ps).

- The flow still judges clock slew on laypnr's extraction; the margin comes from shorter
  wires, 8.8 ps after the ECO at the worst pin.
- The ECO's clock-slew stage still moves a buffer without timing the wire that the move
  lengthens. It moved none on this layout.
