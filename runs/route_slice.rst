Slice clock tree and detailed route
===================================

Every setup and hold slack and every power figure in this record is an estimate. It rests on
the SRAM's only timing view, which is at typical conditions and whose delays the
constraints derate by 10% (late x1.10, early x0.90) at every corner.

Commit 65b5061, ``make route-slice THREADS=6``, from the placed slice of the same commit
(band 28 um, channels 12 um, core 174.64 x 112.05 um).

Clock tree (``logs/clock.log``): 7,044 sinks, 262 leaf buffers of BUFx12, latency 252.8 to
266.6 ps and 13.8 ps of skew at the tree builder's estimate, largest slew at a register
38.2 ps, 10.6 mm of clock wire. The twelve SRAM clock pins hang on copies of their nearest
leaf buffers. Before repair, hold missed by 57.2 ps at SS and 39.4 ps at FF, on input
ports, SRAM inputs and scan inputs; hold repair added 1,082 buffers in the clock stage.

Routed and extracted, worst slack of each scene (``route_corners.rpt``)::

    ss setup worst slack 30.1 ps
    ss hold worst slack 27.5 ps
    ff setup worst slack 187.3 ps
    ff hold worst slack 9.3 ps
    ss_shift hold worst slack 27.5 ps
    ff_shift hold worst slack 9.3 ps

The detailed router left no violation on M1 to M5 (``route_drc.rpt`` is empty), from a
global route with 135 tracks of overflow. A first trial had two violations, both at the
``clk`` pin, which the floorplan had put off the M4 track grid and partly outside the die;
the pin now sits on a track.

Cells after routing (``route_cells.rpt``)::

    cells 27061 (without taps and macros)
    SLVT      1022    3.8%
    core 174.64 x 112.05 um, utilization 65.7%
    banned 15652

These figures are the flow's own timer with the flow's extraction. Sign-off's timing, the
port-register window around the mean clock arrival, clock slew at TT, fill, GDS, DRC and
LVS have not been run on this layout yet.
