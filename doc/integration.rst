Integration notes
=================

This page tells you what the chip needs to give Cagliari-VPF and what it gets back. The
ports and registers are in the interface description, the design in the plan.

Clocks and resets
-----------------

Drive ``clk`` (714 ps) at the middle of the west edge and ``pclk`` (10 ns) at the north
edge. The two clocks are asynchronous; no phase relation is assumed. In scan shift both run
at 10 ns. ``rst_n`` and ``presetn`` may be asserted at any time, asynchronously; hold
``rst_n`` for at least 30 ns and ``presetn`` for at least 20 ns. After ``rst_n`` the block
clears its SRAM banks for about 260 cycles before ``host_wr_ready`` and ``ch_rd_ready``
rise. Keep ``test_mode`` and ``scan_en`` at 0 in functional use.

Port timing
-----------

========================= ============ ================= ===============================
Ports                     Clock        Budget outside    Edge
========================= ============ ================= ===============================
``host_wr_*``,            ``clk``      357 ps in and out West, middle
``host_rd_*``
``ch_wr_*``, ``ch_rd_*``  ``clk``      286 ps in and out East, channel k beside slice k
``apb_*``                 ``pclk``     4.5 ns in and out North
========================= ============ ================= ===============================

Budgets count from the mean clock arrival at the block's registers. Each port is driven
through a buffer inside the block. ``host_wr_ready``, ``host_rd_valid``, ``ch_wr_valid``,
``ch_rd_ready`` and ``apb_pready`` also fall combinationally when their domain's reset is
asserted; that path is bounded by one clock period.

Layout
------

The block is 320 um wide and 959 um tall and routes signals on M1 to M7. M8 and M9 carry
power only, in a mesh over the whole block that reaches every slice's M5 straps. Each slice
is a hardened partition of 174.6 x 112.1 um that routes on M1 to M5 and has its supply pins
on its M5 straps. The figures are those of the placed layout (see the run records); the
routed layout and its views are not built yet.

Scan
----

``scan_in[69:0]`` and ``scan_out[69:0]`` carry 70 chains: chains 0 to 5 are the top's and
chain ``6 + 8k + j`` is slice ``k``'s chain ``j``. Every stage of a chain inverts the shifted
value, because the scan flip-flop has only an inverted output. The top's longest chain has
2,887 flip-flops, a slice's 881.

Hand-off views
--------------

``make`` builds each level's database stage by stage under ``build/``; ``make views-slice``
writes the slice's LEF abstract and its Liberty views at SS, TT and FF, one corner per
session, from its constraints without driving cells. The GDS, the routed netlist and the
SPEF of both levels come with detailed routing, which is not done yet.
