Slice middle band
=================

Every setup and hold slack and every power figure in this record is an estimate. It rests on
the SRAM's only timing view, which is at typical conditions and whose delays the
constraints derate by 10% (late x1.10, early x0.90) at every corner.

The first slice RTL sent every engine's 64-bit readout word to both port units, each with
its own central mux, and the slice only routed with a 28 um band (100 tracks of overflow at
164 x 112 um). About 980 signals crossed the band's busiest cut. The RTL at b94253f drives
the readouts onto one shared parity bus and one shared rebuilt bus by AND-OR instead, which
leaves about 310 signals between the engines and the west and east units. The band was then
narrowed again and global routing rerun, all else equal (``make groute-slice``, 8 threads).

The SRAMs block M1 to M4, and over them only M5 is free, which runs north-south. Every
east-west wire of the slice therefore runs on M2 and M4 in the band: the write and read
buses, the two readout buses and the read port's head (R1 to the context table), about 390
signals, besides the local wiring of the engines' cells that spill out of their channels.

============================== ========== ========== ==========================
Band and channel               Overflow   WNS (GR)   Core
============================== ========== ========== ==========================
16 um, 11 um channels          27,975     +17.4 ps   187.7 x 99.9 um
22 um, 11 um channels          2,780      +4.3 ps    176.7 x 106.1 um
25 um, 11 um channels          230, 494   +62.5 ps   171.9 x 109.1 um
25 um, 13 um channels          238        +46.8 ps   (routability-driven)
28 um, 12 um channels          146        +39.5 ps   174.6 x 112.1 um
28 um, 12 um, routability      123        +16.8 ps   174.6 x 112.1 um
============================== ========== ========== ==========================

At 16 um the overflow fills the band and spills over the SRAM rows, where horizontal
capacity is zero. What is left at 28 um lies at the mouths of the two west channels,
where the engines' cells join the buses::

    missing tracks by 20 um tile, west to east, north at the top
       60 |     0     0    11     0     0    24     2     0     0
       40 |     0     0    40     0     3    34     9     0     0

A fence that held the east port units (W3 to W5 and R1) in the east strip, so that the
write word would cross the band once, raised the overflow to 46,701 tracks and the routed
WNS to -136 ps, and was dropped.

The flow now uses a 28 um band and 12 um channels, and sizes the core for the netlist with
scan flip-flops. DR-11 stays open: 123 tracks of overflow remain, and detailed routing has
not been tried. The next step is soft blockages over the west channel mouths or wider west
channels, judged at global route.
