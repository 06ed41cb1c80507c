Design review
=============

The plan was reviewed against the requirements before any RTL was written, by working
concrete cases through it. Each row is a case that broke the plan, its severity, the fix now
in the specification, and the test or run that covers it. The status of each test or run is
kept in the review table (see the review status page).

First round
-----------

====== ============================================================= ======== ============================================================ ==========================================
Item   Failing case                                                  Severity Fix                                                          Covered by
====== ============================================================= ======== ============================================================ ==========================================
DR-1   Siblings of two slots alternating word by word were packed     High     Every stream moves aligned word pairs of one codeword; a    Top bench, pair-interleaved siblings with
       into one host beat with one slot tag                                    host beat is one pair                                        forwarded words
DR-2   A good read word from the farthest channel took 12 to 13       High     Leaves push beats into per-channel centre FIFOs with        ``rd_latency_cycles``, channels 0, 7, 3, 4
       cycles (request, grant and data across the spine)                       credits; the arbiter picks among beats already there
DR-3   One engine shared by all contexts left a bubble per page       Medium   One parity engine per context                                ``page_cycles``, ``rebuild_cycles``
DR-4   Two open pages or rebuilds on one channel could not be told    High     ``ch_wr_ctx`` and ``host_rd_ctx``                            Two pages and two rebuilds open at once
       apart at the ports
DR-5   Write pages and rebuilds drew from one pool and no rebuild     High     ``cfg_wr_ctx`` splits the contexts; ``ch_rd_open`` opens    Rebuilds in every rebuild context;
       was ever opened                                                         a rebuild                                                    ``cfg_wr_ctx`` changed between pages
DR-6   A handshake completed on the first edge of a reset             Medium   Ready and valid outputs ANDed with the asynchronously        Resets at a random phase in mid-traffic
                                                                               asserted synchronized reset
DR-7   Registers behind a closed clock gate kept state through reset  High     Gate enable ORed with the synchronized reset                 Reset in mid-rebuild, then a new rebuild
DR-8   The APB bridge could not see a core reset                      Medium   Core reset crosses into ``pclk``; accesses end with          APB access during, right after and across
                                                                               ``apb_pslverr``                                              a core reset
DR-9   Readouts lost words when the receiver stalled                  High     Four-word readout buffer, reads only against a free slot     Readouts under random back-pressure
DR-10  A misused write was forwarded with invented tags               Medium   The sector is accepted and dropped with a sticky error       Sectors to unopened, rebuild and
                                                                                                                                            out-of-range contexts
DR-11  The slice's middle band could not carry the planned buses      High     One engine per context beside its banks; readouts on idle    Global-route congestion map and overflow
                                                                               buses; pair rows stop short of the east edge                 of the slice
DR-12  The read-modify-write had no spare bank access                 High     Pair interleaving, odd write-back delay, one-cycle hold on   Bank-conflict assertion under random
                                                                               a conflict after an idle cycle                               valid and ready; ``rebuild_cycles``
DR-13  IR-drop split and feed points did not match the design         Medium   Top fed under the bumps, slice where the top's M8 straps     ``ir`` at both levels, drops added
                                                                               land; 0.75% slice and 2.25% top
DR-14  The ECO could not remove every banned cell by swapping         Medium   Cells without a legal twin are replaced by small legal       Banned-cell count from the first
                                                                               equivalents, proven by equivalence                           synthesis; equivalence after the ECO
====== ============================================================= ======== ============================================================ ==========================================

Second round
------------

The second round read the plan and the requirements again for hazards between requests.

==== =========================================================== ======== ======================================================== ========================================
Item Failing case                                                Severity Fix                                                      Covered by
==== =========================================================== ======== ======================================================== ========================================
SR-1 A rebuild that can never complete holds its context; a new  High     An open word on a context that is still accumulating     Slice bench: abandoned rebuild, then a
     open cleared only the bitmap, so the next rebuild came out           abandons it: the banks and state are cleared before the  fresh rebuild in the same context; ABORT
     XORed with the old remainder and unflagged. A write page             word is taken, and ERR bit 8 is set. The ABORT register  of a write context, then its reuse
     that is never finished had no way out but ``rst_n``                  frees and clears any context
SR-2 A core reset during an APB access cleared the read data     High     The held address, write data and read data have no reset Top bench: core reset in each ``pclk``
     register after acknowledge had been captured, so the bridge          and load only through their own enable, which reset      cycle of an APB read and write
     returned zero without an error; an APB reset at the edge             neither forces nor blocks
     that loads a request could leave a partly cleared address
SR-3 With two pages open on one channel, beats of two sectors    High     On each channel a sector's beats are contiguous up to    Top bench: sectors of different channels
     could alternate, but the CRC unit holds one sector                   ``host_wr_last``; channels may interleave beat by beat   interleaved beat by beat
==== =========================================================== ======== ======================================================== ========================================
