Review status
=============

Each finding of the design review (see the design review record) is answered by a test or
a run. A row is closed only when that test or run exists and passes. Bench runs are named as
the bench's plusargs; ``make bench-slice`` and ``make bench-top`` run them all in Verilator,
``make bench-slice-poppy`` and ``make bench-top-poppy`` in the four-state simulator.

======= ============================================================== =========================================== =========
Finding Test or run                                                    Result                                      Status
======= ============================================================== =========================================== =========
DR-1    Top: ``test=interleave``, pair-interleaved siblings with       Passes; every host beat's tags checked      Closed
        forwarded words on four channels
DR-2    Top: ``test=latency``, channels 0, 7, 3 and 4                  ``rd_latency_cycles`` 9, limit 10           Closed
DR-3    Slice: ``test=page_cycles``, ``test=rebuild_cycles``; top:     ``page_cycles`` 8192, ``rebuild_cycles``    Closed
        ``test=cycles``                                                8192, same or another context
DR-4    Slice and top: ``test=contexts``                               Passes                                      Closed
DR-5    Slice: ``test=cfg_change``, with ``ch_wr_ready`` held from     Passes; before the open waited on the       Closed
        each of a page's last six words while ``cfg_wr_ctx`` makes     write bus, the same case deadlocked
        its context a rebuild context and a rebuild opens there;       (no transfer for 4,000 cycles)
        top: ``test=contexts``
DR-6    Slice: ``test=reset_phase`` (two seeds); top:                  Passes                                      Closed
        ``test=reset_core``, ``test=reset_apb``
DR-7    Slice: ``test=reset_rebuild``; top: ``test=reset_core``        Passes                                      Closed
DR-8    Top: ``test=reset_core``, ``test=reset_sweep``                 Passes                                      Closed
DR-9    Slice: ``test=stress`` (two seeds); top: ``test=backpressure`` Passes, word by word                        Closed
DR-10   Slice and top: ``test=errors``                                 Passes; no channel word, ERR bit set, IRQ   Closed
DR-11   Slice global route after placement, its congestion map;        177 tracks of overflow at the west channel  Closed
        the slice's detailed route and sign-off ``routing``            mouths with a 28 um band and the 2.7 um M5
                                                                       grid; the router leaves no violation and
                                                                       sign-off's routing and DRC pass
DR-12   Engine assertions under ``test=stress`` and                    Pass; each assertion seen failing on a      Closed
        ``test=rebuild_cycles``                                        planted fault
DR-13   ``ir`` at both levels with the planned feed points             Slice 0.26% / 0.43%, top 2.21% / 2.10%      Open
                                                                       with the slices' power counted (limits
                                                                       0.75% and 2.25%), commit 6a0e55e; the
                                                                       10% margin asked ahead of the kit update
                                                                       is not met at the top
DR-14   Banned-cell count from the first synthesis; equivalence after  No banned cell after the ECO; both netlists Open
        the ECO; sign-off of the ECO's layouts                         proved equal; setup and hold met, figures
                                                                       (estimates) in ``runs/kit_eco.rst``
SR-1    Slice: ``test=abandon_abort``; top: ``test=errors``,           Passes                                      Closed
        ``test=contexts``
SR-2    Top: ``test=reset_sweep``, ``test=reset_apb``                  Passes                                      Closed
SR-3    Top: ``test=interleave``, ``test=workload``                    Passes                                      Closed
======= ============================================================== =========================================== =========
