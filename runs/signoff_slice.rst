Slice sign-off, first whole run
===============================

Every setup and hold slack and every power figure in this record is an estimate. It rests on
the SRAM's only timing view, which is at typical conditions and whose delays the
constraints derate by 10% (late x1.10, early x0.90) at every corner.

Commit 627d443 (layout from ``make gds-slice THREADS=6`` of commit c11b0a0, the same
layout), ``signoff run signoff/vpf_slice.toml -j 6``, 13 minutes. The verdict::

    SIGNOFF FAIL vpf_slice (not signed off): 26 passed; failed: ir, electrical, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

Every check of function, logic, timing, layout and decks passed but these::

    FAIL  electrical   12 of 13 items passed
        fail port_buffers: 11 ports meet logic with no buffer or pad between: cfg_abort_ctx[2],
        cfg_abort_valid, ch_rd_fwd, hs_rd_ready, hs_wr_ctx[0] and 6 more
    FAIL  ir           1 of 2 items passed
        fail drop/VDD: 0.81586 % (at most 0.75), 5.71 mV at clock_ram_15060 (137.484, 112.05)
    ERROR record       0 of 1 items passed

Figures of the run (``report.json``):

================================ ===================
Figure                           Value
================================ ===================
Setup slack, func, SS            +32.2 ps
Hold slack, func, FF             +8.5 ps
Clock latency (SS), skew         247 ps, 17.8 ps
Clock slew at the registers, TT  29.2 ps
Port skew                        6.9 ps
Power (workload ``page_cycles``)  99.6 mW, 82.8 mW of it the SRAMs
Static drop, VDD / VSS           0.816% / 0.678%
DRC                              0 markers beyond the stock blocks' rules
Placed cells                     27,061
================================ ===================

The run fed each supply at the 330 crossings of the top's M8 straps over the slice's M5
straps, as placed in ``u_slice_1`` (DR-13). The worst VDD drop lies at the north edge, up to
10.8 um from the nearest crossing, where the current of the north SRAM row reaches the
straps through M5 alone. The fix is a denser or wider grid near the north and south edges,
or M8 straps of the top that reach the slice's edges.

The eleven ports without a buffer take one each from ``buffer_ports`` in placement; a trial
of that left 5 router violations in the middle band (EOL keep-out and corner spacing on M2
and M4 near x = 92 um), which a second route of those nets did not clear, so the buffers
are not in the flow yet. A second trial placed the port buffers before timing-driven
placement and routed with no violation, but the workload of sign-off's power check then
failed on its final netlist (channel write data of context 4 read 0 from about cycle
81,700), while the same check passes on the layout here; the cause is not found yet. The record check needs a row of the slice in
``runs/signoff.csv``, written by a run with ``--record``.

An earlier whole run on the layout of the trial scripts failed rtl, structure, crossings,
equiv, power, ir and gatesim as well: the SRAM clock buffers and their nets had one name,
and sign-off's netlist reader stopped on the clash. The nets now have names of their own.
