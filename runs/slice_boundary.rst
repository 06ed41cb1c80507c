Slice boundary: one gate beside each pin
========================================

Every setup and hold slack and every power figure in this record is an estimate. It rests on
the SRAM's only timing view, which is at typical conditions and whose delays the
constraints derate by 10% (late x1.10, early x0.90) at every corner.

The top times each slice by its Liberty view, which gives an input only its first gate's
pin capacitance and an output only the drive of its last cell. In the layout of commit
a18acac the nets behind the pins were long: flat timing missed setup at SS by 320.8 ps on
the channel inputs into the slices (``runs/flat_timing.rst``), because ``ch_rd_acc[5]`` loaded
the top with 23.8 fF of wire that the view did not show.

Check
-----

``make pins-slice`` reads the routed slice (``tests/pin_nets.tcl``) and requires, for every
signal port, one gate on the net: an input drives one buffer or the D pin of its port
register, and an output is driven by one register or one buffer of at least x2. The gate
must lie within 5 um of the pin, the routed net be at most 5 um long and its wire
capacitance at most 1.5 fF, small against the top's own wire to the pin and the 2 fF that
the slice's constraints assume. ``make pins-selftest`` feeds it three bad copies of the
database (a gate moved 30 um away, a second gate on an input, an output buffer of x1) and
requires each to fail for its reason.

====================================== ========================== ============================
Slice ports (418)                      a18acac                    this layout
====================================== ========================== ============================
Ports failing                          383                        0
Farthest first gate                    102.3 um (``ch_rd_acc``)   1.23 um (``hs_rd_off[6]``)
Longest net                            114.5 um                   1.31 um
Most wire capacitance                  24.9 fF                    0.20 fF (``scan_out[4]``)
====================================== ========================== ============================

Most inputs of a18acac met a hold buffer first, and most outputs were driven by an inverter
or an HB1xp67 hold buffer.

Fix
---

- Placement gives every signal port but ``clk`` a buffer beside its pin (BUFx2 for inputs,
  BUFx4 for outputs), fixed there and kept out of the repairs with its net to the pin
  (``flow_port_buffers``). The flow stops at each stage where a port has lost its gate
  (``flow_check_port_cells``).
- The port registers, the flip-flops within three gates of a port's buffer, are fenced beside
  their edge: 179 cells in a 4 x 64 um fence of the east strip for the ``ch_*`` ports and 215
  on the west edge for the ``hs_*`` ports (``flow_port_registers``).
- The pins follow the committed pin order (``flow/vpf_slice/pin_order.txt``), spread over the
  band's height so that the buffers stand one or two to a row.
- The port budgets leave the slice what the registers beside the pins need. Three layouts
  found them:

  ===================================== =========================================================
  Budget inside the slice               Result
  ===================================== =========================================================
  164 ps in, 214 ps out, every port     Placement -51.3 ps: ``ch_wr_ready`` enables all 82
                                        registers of its port through four gates, and the reset
                                        gate of each valid and ready output is fed from the one
                                        reset synchronizer, up to 167 um away
  handshakes, ``cfg_*``, ``sts_*``      Routed -43.4 ps: the port registers are clocked up to
  314 ps                                28 ps before the mean, and an input's hold buffers take
                                        53 ps at SS
  data 234 ps in and out                Routed -1.5 ps at ``ch_wr_data[29]``: two HB1xp67 hold
                                        buffers (75 ps at SS) give the channel outputs their
                                        30 ps of extra hold
  data 234 ps in, 274 ps out            Routed +6.0 ps at SS (flow's timer)
  ===================================== =========================================================

Result
------

The routed slice has 29,270 cells (27,415 in a18acac: 418 port buffers and the hold buffers
of the tighter budgets), 11.7% SLVT and 66.1% utilization, with 0 router violations. The
flow's timer reads setup +6.0 ps at SS and hold +10.6 ps at FF. Sign-off's figures are in
the slice's sign-off record.
