Slice placed and globally routed
================================

Every setup and hold slack and every power figure in this record is an estimate. It rests on
the SRAM's only timing view, which is at typical conditions and whose delays the
constraints derate by 10% (late x1.10, early x0.90) at every corner.

Commit 26331ff, ``make groute-slice THREADS=8``. SS corner, ideal clock, scan flip-flops
stitched in eight chains, clock gates, 5% OCV and 21 ps setup uncertainty.

Synthesis (``synth_cells.rpt``)::

    cells 22303
    LVT       2418   10.8%
    RVT      19873   89.1%
    SLVT         0    0.0%
    macro       12    0.1%
    banned 13613

The cells that the late kit update bans are all below x1 drive; the largest kinds are
OAI22xp33 (5,131), INVxp33 (1,740), NOR2xp33 (1,481) and OAI322xp33 (1,112).

Placement (``place_cells.rpt``, ``place_timing.rpt``)::

    cells 24663 (without taps and macros)
    LVT       3381   13.7%
    RVT      19405   78.7%
    SLVT      1877    7.6%
    core 174.64 x 112.05 um, utilization 64.5%
    banned 13818   (183 of them SLVT XOR2 and XNOR2)

    wns 47.4 ps
    47.4  u_rd_in.skid_word[0][15]          u_ctx_table.bus_acc
    54.0  g_ctx[1].u_rmw.hold_off[0][0]     g_ctx[1].u_rmw.sequence_off[3]
    58.8  g_ctx[1].u_rmw.hold_off[0][0]     g_ctx[1].u_rmw.sequence_off[2]
    59.7  g_ctx[1].u_rmw.buffer_count[1]    u_rd_out.port_word[18]
    60.7  g_ctx[0].u_rmw.b_operand[59]      u_rd_out.port_word[76]

After global route and repair on the routes' wires (``groute_timing.rpt``)::

    wns 16.8 ps
    16.8  g_ctx[1].u_rmw.buffer_count[1]    u_rd_out.port_word[76]
    17.4  u_rd_in.read_ptr                  u_ctx_table.bus_acc
    18.2  g_ctx[1].u_rmw.buffer_count[1]    u_rd_out.port_word[79]
    19.2  u_wr_in.skid_count[1]             u_dealer.slot_tag[1]
    22.2  u_wr_in.skid_count[1]             u_dealer.slot_tag[0]

The worst paths are the rebuilt readout, from an engine's buffer count across the band to
the west port register, and the read port's head, from the east edge to the context table
in the west. Both cross the slice in one cycle by design (see the plan's read pipeline), and
both meet with margin. Global routing left 123 tracks of overflow (see the band record).
The eight chains hold 880 or 881 flip-flops each (``make layout-slice``).

Not run: clock tree, hold, detailed routing, the whole sign-off.
