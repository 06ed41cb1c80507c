Top placed and globally routed
==============================

Every setup and hold slack and every power figure in this record is an estimate. It rests on
the SRAM's only timing view, which is at typical conditions and whose delays the
constraints derate by 10% (late x1.10, early x0.90) at every corner.

Commit f3c9233, ``make groute-top THREADS=6``, on the slice's views written from the placed
slice of commit 26331ff (``make views-slice``). SS corner, ideal clock, six scan chains
with four lockup latches, 5% OCV, 21 ps setup uncertainty on ``clk`` and 300 ps on
``pclk``.

Synthesis (``synth_cells.rpt``), with the slices as black boxes::

    cells 36711
    LVT       1620    4.4%
    RVT      35083   95.6%
    SLVT         0    0.0%
    macro        8    0.0%
    banned 17080

The largest banned kinds are OAI22xp33 (7,838), INVxp33 (5,837), NOR2xp33 (631) and
NOR4xp25 (579). Most of the top's cells are the 4-beat leaf and centre FIFOs, the two spine
stages each way and their 128-bit beats: 17,330 of the cells are flip-flops.

Placement (``place_cells.rpt``, ``place_timing.rpt``)::

    cells 49737 (without taps and macros)
    SLVT      5045   10.1%
    core 319.95 x 958.77 um, utilization 54.1%, aspect 3.00

    wns 5.7 ps
    5.7   u_slice_7/sts_ctx_busy[1]      u_collector.g_channel[7].sts_stage1[12]
    11.7  u_slice_6/sts_event[3]         u_collector.g_channel[6].sts_stage1[3]
    13.4  u_reset_sync.stage2_n          host_rd_valid
    17.5  u_slice_7/sts_event[6]         u_collector.g_channel[7].sts_stage1[6]
    18.0  u_slice_3/hs_wr_ready          u_dist_leaf_3.count[2]

After global route (``groute_timing.rpt``), 5 tracks of overflow::

    wns 2.1 ps
    2.1   u_apb_bridge.req_addr[1]       u_regfile.ack_rdata[9]    (crossing, bounded at 714 ps)
    3.6   u_dist_leaf_5.word_select[6]   u_slice_5/hs_wr_data[40]
    6.6   u_regfile.crc_count[96]        u_regfile.crc_count[111]

The slices stand in one column against the east edge with channels of 8.9 um; the spine is
141 um wide, wider than the planned 85 um, because the slices came out 112 um tall and the
outline must stay about three times taller than wide. The APB bridge is placed beside the
register file near the middle and not under the APB pins: fenced at the north end, its held
request crossed about 480 um inside the 714 ps bound and missed it by 206 ps, while the APB
pins' 4.5 ns budget takes that wire easily.

Not run: clock tree, hold, detailed routing, the whole sign-off. The top's hold in shift
mode was -9.4 ps on one scan input before any hold repair.
