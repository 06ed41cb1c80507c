Top clock tree and routing, first trial
=======================================

Every setup and hold slack and every power figure in this record is an estimate. It rests on
the SRAM's only timing view, which is at typical conditions and whose delays the
constraints derate by 10% (late x1.10, early x0.90) at every corner.

A trial of the top's clock and route stages (``flow/vpf_top/clock.tcl`` and ``route.tcl``)
on a copy of the build of commit 627d443, with the slice's views written from the routed
slice, 4 threads. The stages are in the repository but not yet in CI, and two constraint
changes of the trial are not in the repository yet (see below).

Tree: one tree from ``clk`` down the spine to the eight slices' ``clk`` pins and the top's
registers, 17,248 sinks, 1,388 BUFx12, 51.7 mm of wire. Latency to the slices' ``clk`` pins
235 to 293 ps at SS, to the top's registers 438 to 477 ps at SS (39 ps spread). The slice's
view carries its own insertion delay on its ``clk`` pin (162 to 238 ps at SS), which the tree
builder counts, so the slices' registers land within about 30 ps of the top's. After the
tree, each scan chain is reordered so that flip-flops on one leaf follow each other, which
took hold repair from 17,927 buffers to 4,421.

Worst slack in ps, by the flow's timer:

=========================== ================== ============ ===================
Scene                       After the tree     Clock stage  Routed, extracted
=========================== ================== ============ ===================
SS setup                    -402.6             +1.8         +2.6
SS hold                     -61.0              +26.1        +28.7
FF setup                    +110.0             +138.7       +154.1
FF hold                     -51.9              +9.2         +10.4
=========================== ================== ============ ===================

The router left 6 violations, all where the north-edge M5 pins ``apb_prdata[29]`` and
``[30]`` sit on a VDD strap: the pins must be placed clear of the straps. The trial also
needed ``-ignore_clock_latency`` on the scan ports' ``set_max_delay`` of the functional
constraints (without it they count about 530 ps of tree and miss by 208 ps), and, in the
shift constraints, no hold check between ``clk`` and ``pclk`` on D and clock-gate enables,
which scan does not use in shift. The slice's views must come from its routed layout.
None of this is signed off.
