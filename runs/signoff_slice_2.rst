Slice sign-off, second whole run
================================

Every setup and hold slack and every power figure in this record is an estimate. It rests on
the SRAM's only timing view, which is at typical conditions and whose delays the
constraints derate by 10% (late x1.10, early x0.90) at every corner.

``make signoff-slice THREADS=6`` (``signoff run signoff/vpf_slice.toml -j 6 --record``) on
the layout of commit a18acac, 10 minutes. The verdict::

    SIGNOFF PASS vpf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

The layout of commit b2c451f had passed twice before, at 00769cd with the final feed
points; commit a18acac repairs scan_en's tree after the clock tree as well, which moved a
few cells (27,415 instead of 27,463), and the run was repeated on it.

Between the first whole run (``runs/signoff_slice.rst``) and this one, the SRAM clocks of
context 0 were taken off a data buffer (``runs/sram_clock.rst``), ports that met logic got
a buffer, the M5 supply pairs were doubled (``runs/ir_slice.rst``) and the channel outputs
were given 30 ps of hold in hand for the top.

================================ =================== ===================
Figure                           First run (627d443)  This run
================================ =================== ===================
Setup slack, func, SS            +32.2 ps            +13.9 ps
Hold slack, func, FF             +8.5 ps             +11.2 ps
Clock latency (SS), skew         247 ps, 17.8 ps     259 ps, 22.8 ps
Port skew                        6.9 ps              11.6 ps (limit 35.7)
Clock slew at the registers, TT  29.2 ps             33.1 ps (limit 60)
Power, workload ``page_cycles``  99.6 mW             99.3 mW, 82.8 of it the SRAMs
Static drop, VDD / VSS           0.816% / 0.678%     0.272% / 0.267%
Electrical                       11 ports unbuffered all pass; worst slew 272 ps (limit 320)
DRC beyond the stock rules       0                   0
Placed cells, utilization        27,061, 65.7%       27,415, 65.8%
Coverage, lines / branches       99.7% / 99.2%       99.6% / 99.1%
Mutants, all / control           29 of 30, 20 of 20  29 of 30, 20 of 20
================================ =================== ===================

The worst setup path is ``ch_wr_ready`` to ``u_wr_out.u_port.port_data[3]``, within the
port's 320 ps budget; the worst hold path is a scan input inside context 0's engine.

The surviving mutant is ``in_ready[1]`` stuck at 1 in ``wr_engine_ready``
(``rtl/vpf_slice.sv``), the ready of bank 1 for an odd offset. A write stream moves whole
pairs and alternates the banks word by word, so the engine's bank-1 ready is never low when
an odd word is offered; this is argued from the pair rule, not proved, and no test kills it.
