Late kit update by ECO
======================

``make kit`` wrote the updated kit from the installed one (248 banned cells, M1 to M7
capacitance times 1.10 in ``setRC.tcl`` and in the extraction rules; its check passed).
``make kit-eco-slice kit-eco-views-slice kit-eco-top`` (6 threads) then took the routed
databases of commit a8726af through the ECO's stages (``doc/eco.rst``), the slice first and
the top on the slice's ECO views. Timing figures are the flow's own timer on wires extracted
with the kit's rules, SS setup and FF hold, both modes.

======================================= ===================== =====================
Figure                                  Slice                 Top
======================================= ===================== =====================
Banned cells before, after              16,909, 0             22,355, 0
Swapped in place                        14,503                20,626
Decomposed (into cells)                 2,406 (5,766)         1,729 (3,502)
Changed cells moved (mean, most)        8,981 (0.48, 2.59 um) 8,831 (0.47, 3.56 um)
Unchanged cells moved                   0                     0
Nets routed again                       31,023                45,495
Router violations after routing         0                     0
Setup at SS before repair               -77.7 ps              -111.5 ps
Setup at SS after repair                -9.8 ps               -38.4 ps
Hold at FF after repair                 +8.6 ps               +8.1 ps
Cells after repair, utilization         32,951, 70.7%         55,789, 54.6%
Equivalence with the signed-off netlist proved                proved
======================================= ===================== =====================

Before the ECO the slice had 66.0% utilization; the swap and the repair's buffers take it to
70.7%, close to the 4.4 points that the plan counted from the cells' areas.

Sign-off
--------

``signoff run signoff/vpf_slice_eco.toml`` (the slice's limits and settings, the kit's
extraction rules at every corner, and a ``[frozen]`` table that keeps ports, pins, pin order
and outline of the signed-off slice) fails on one check, slack: setup at SS misses by 11.8
ps on 11 endpoints, inputs such as ``hs_wr_ctx[0]`` into their port registers in
``u_wr_in.u_skid``. Those paths carry the hold buffers that the slice's minimum input delay
of 0 ps needs at FF. The ECO replaced each HB hold buffer by a ``BUFx2`` and the repair
restored the hold with chains of allowed buffers, which cost more delay at SS than the HB
cells did for the same hold at FF, while the raised capacitance slows every wire.

Three ECO runs were made, each on its own grounds: the first without a setup margin in the
repair (slice -1.5 ps and top -13.4 ps by the flow's timer on the layouts of commit
a18acac), the second with the flow's 5 ps margin in both repair steps (slice -4.5 ps, top
-36.5 ps on the layouts of commit 664f46e), the third on the layouts of commit a8726af
(above). None met setup; the misses stand in the pending list with these figures. The
cause the runs point to is the hold repair at the slice's inputs and the top's host ports,
where a budget of a few ps of setup depends on hold buffers that the update bans.
