SRAM clocks on a data buffer
============================

Every setup and hold slack and every power figure in this record is an estimate. It rests on
the SRAM's only timing view, which is at typical conditions and whose delays the
constraints derate by 10% (late x1.10, early x0.90) at every corner.

A whole sign-off run of the slice, on the layout of the working tree before commit
``runs/signoff_slice_2``'s layout, failed equiv, rtl, power and ir. Equivalence named two
SRAM clock pins, and the power workload read zeros from the banks of context 0::

    FAIL  equiv   5 of 6 items passed
        fail macros: 2 of 900 macro inputs differ from the synthesised netlist:
        g_ctx[0].u_rmw.u_bank1.u_ram/clk, g_ctx[0].u_rmw.u_bank0.u_ram/clk
    ERROR power   the workload test=page_cycles fails on the final netlist: BENCH FAIL,
        after: MISMATCH @7994: ch_wr got data 0000000000000000 ctx 0 slot 3 off 0 parity 1

The clock stage takes the SRAM clock pins off the net while the tree is built and then
hangs each SRAM on a copy of the nearest leaf buffer of the register tree. A leaf buffer
was any buffer that drove a scan flip-flop and reached a port through buffers alone. A
repair buffer between an input port and a register's data pin fits that test, and for
context 0 the nearest one was ``rebuffer68``, so both banks of context 0 were clocked by
a data signal::

    clock: g_ctx\[0\].u_rmw.u_bank0.u_ram beside leaf rebuffer68, 34.0 um from the pin
    clock: g_ctx\[0\].u_rmw.u_bank1.u_ram beside leaf rebuffer68, 28.1 um from the pin

The clock stage now takes as a leaf only a buffer that drives the ``CLK`` pin of a scan
flip-flop and reaches a clock port (``clk``) through buffers alone. Context 0's banks now
hang on ``clkbuf_leaf_115_clk``, and the next whole run passed equiv, rtl, power and
gatesim (``runs/signoff_slice_2.rst``).

The same fault is the likely cause of an earlier failure: a trial with buffers on every
slice port routed clean, but its final netlist failed the ``page_cycles`` workload (context
4's channel data read 0). That trial was not run again.
