Integration notes
=================

This page tells you what the chip needs to give Cagliari-VPF and what it gets back. The
ports and registers are in the interface description, the design in the plan. The figures
come from the run records, which name the commit of each layout.

Clocks and resets
-----------------

Drive ``clk`` (714 ps) at the middle of the west edge and ``pclk`` (10 ns) at the north
edge. In the layouts of commit e9fb5aa the mean clock arrival at the top's registers is
602.0 ps at SS, 470.2 ps at TT and 394.1 ps at FF from ``clk``, and 323.0 ps, 241.5 ps and
195.3 ps from ``pclk``; inside a slice, 253.6 ps at SS from its own ``clk`` pin (the
levels' sign-off ``clocks`` checks, whole runs of ``runs/flat_budgets.rst``). These
are estimates on the SRAM's typical-only timing view. The two clocks are asynchronous; no
phase relation is assumed. In scan shift both run
at 10 ns. ``rst_n`` and ``presetn`` may be asserted at any time, asynchronously; hold
``rst_n`` for at least 30 ns (3 ``pclk`` periods) and ``presetn`` for at least 20 ns. After
``rst_n`` the block clears its SRAM banks for about 260 cycles before ``host_wr_ready`` and
``ch_rd_ready`` rise. Keep ``test_mode`` and ``scan_en`` at 0 in functional use. Either
clock may stop and restart. An APB access then waits until ``clk`` runs, and ends with
``apb_pslverr`` = 1 while ``rst_n`` is low.

Each slice synchronizes ``rst_n`` itself behind its pin, so the top's reset check sees the
raw reset reach the top's own synchronizer and the slices' ``rst_n`` pins, and the slice's
check sees its synchronizer.

The clock tree of the top runs from ``clk`` to the top's registers and to each slice's
``clk`` pin. A slice's registers come after its pin by the slice's own insertion delay; the
slice's views give, beside each Liberty view (``vpf_slice_SS.insertion``), the earliest and
latest arrival from ``clk`` at the registers behind each of its pins, midway between early
and late. Each slice's pin is delayed by buffers of the tree until its registers and the
top's registers across its pins are as close as its pin can make them, measured again on
the routed layout.

Port timing
-----------

========================= ============ ================= ===============================
Ports                     Clock        Budget outside    Edge
========================= ============ ================= ===============================
``host_wr_*``,            ``clk``      357 ps in and out West, middle
``host_rd_*``
``ch_wr_*``, ``ch_rd_*``  ``clk``      286 ps in and out East, channel k beside slice k
``apb_*``                 ``pclk``     4.5 ns in and out North
Scan ports                ``clk``,     25% of 10 ns in   West
                          ``pclk``     shift mode
========================= ============ ================= ===============================

Budgets count from the mean clock arrival at the block's registers. Every signal port has
one buffer beside its pin and nothing else on the net to the pin (BUFx2 at an input, BUFx4
at an output). ``host_wr_ready``, ``host_rd_valid``, ``ch_wr_valid``, ``ch_rd_ready`` and
``apb_pready`` also fall combinationally when their domain's reset is asserted; that path
is bounded by one clock period.

The slice is timed at the top by its views, written from its routed layout one corner a
session, from its functional constraints without the driving cells and without the case
analysis of ``scan_en`` and ``test_mode``, so that a view holds the arcs of both modes. The
slice's own budgets are in the plan's timing section.

Pin orders
----------

Each level's pins stand in a committed file, ``flow/vpf_slice/pin_order.txt`` and
``flow/vpf_top/pin_order.txt``: one line an interface with its edge, layer and ports in
order, the west and east edges read from north to south and the north edge from west to
east. The floorplan scripts place the pins from these files, and ``make pins-slice`` and
``make pins-top`` compare each final DEF with its file. The channels' ports stand on the
top's east edge in channel order, channel 0 at the north, each level with its slice's pins.

Layout
------

The block is 319.8 um wide and 958.8 um tall and routes signals on M2 to M7. M8 and M9
carry power only, in a mesh over the whole block that reaches every slice's M5 straps.
Each slice is a hardened partition of 174.9 x 112.1 um that routes on M2 to M5 and has its
supply pins on its M5 straps.

The slices are instantiated in a generate loop as ``g_channel[k].u_slice``, and the leaves
beside them as ``g_channel[k].u_dist_leaf`` and ``g_channel[k].u_coll_leaf``. In the layout
databases and DEF files these names carry escaped brackets (``g_channel\[0\].u_slice``), in
the netlists they are escaped identifiers (``\g_channel[0].u_slice``), and in SPEF paths
and the sign-off reports they read ``g_channel[0].u_slice``. Every script of the project
(the flow, the pin, measure, scan and flat-timing checks) finds them by query and handles
all three forms.

Power
-----

The top's supply pins are its M9 straps, VDD and VSS pairs of 2 um straps every 6 um. Feed
them from bump pads of 16 um on a 40 um grid for each rail, the VSS grid offset by half a
pitch: ``signoff/vpf_top.feed.toml`` lists the points on the straps under each pad that the
top's drop check uses (written by ``make feed-points-top``). A slice is fed where the top's
M8 straps cross its M5 straps, the points of ``signoff/vpf_slice.feed.toml`` (``make
feed-points-slice``). The static drop is shared out as 0.75% to the slice and 2.25% to the
top.

Scan
----

``scan_in[69:0]`` and ``scan_out[69:0]`` carry 70 chains: chains 0 to 5 are the top's and
chain ``6 + 8k + j`` is slice ``k``'s chain ``j``. Every stage of a chain inverts the
shifted value, because the scan flip-flop has only an inverted output. The top's chains
hold 2,886 or 2,887 flip-flops each; chain 1 changes clock between ``clk`` and ``pclk``
through two lockup latches (``scan_lockup_*``). A slice's chains hold 880 or 881
flip-flops each and lie in eight bands across the slice, both ends of each at its west edge
beside the scan pins. Hold ``scan_en`` and ``test_mode`` at 1 during shift; both clocks run
at 10 ns then. Figures of the layouts of commit 6a0e55e (the levels' ``scan_chains.rpt``).

Rebuilding the layouts
----------------------

From a checkout with the tools of ``tools/README.rst``, ``make gds-slice``, ``make
views-slice`` and ``make gds-top`` rebuild both routed databases stage by stage under
``build/`` (synthesis, floorplan, placement, global route, clock tree, detailed route, ECO,
fill and GDS). ``make kit`` writes the late kit update from the installed kit, and ``make
kit-eco-slice kit-eco-views-slice kit-eco-top`` applies it to the signed-off databases
under ``build/vpf_slice/kit_eco`` and ``build/vpf_top/kit_eco``. ``make signoff`` builds
both, runs the sign-off command and the project's own checks on the frozen design, and then
the same on the ECO layouts (``make signoff-eco``). ``make signoff
SIGNOFF_FLAGS=--release`` applies the release bars, which compare each level's figures with
the record in ``runs/signoff.csv``; ``SIGNOFF_FLAGS_NAME`` sets the flags of configuration
NAME alone, since a run cannot both record and compare.

Hand-off
--------

``make handoff`` builds whatever is missing and writes, for each level before and after the
kit-update ECO, a folder that a static timer reads alone, with nothing from the
repository, the kit or the sign-off installation: ``build/handoff/vpf_slice/pre_eco``,
``.../post_eco``, ``build/handoff/vpf_top/pre_eco`` and ``.../post_eco``. Each folder's
``MANIFEST.txt`` names every file with its kind, SHA-256, size, the build file that it was
copied from, the make target that wrote it and the commit of the checkout
(``flow/handoff/manifest.py``, which ``make handoff-selftest`` sees refuse a missing file).
The kinds are:

===================== =================================================================
Kind                  File
===================== =================================================================
``gds``, ``lef``      The level's layout and abstract.
``netlist``           The final Verilog netlist, fill and tap cells included.
``spef``              The parasitics of the final layout (``BLOCK.spef``), for every
                      corner: the kit has one set of extraction rules (after the ECO the
                      kit's own), and each via has the kit's resistance.
``sdc_MODE_CORNER``   The constraints of mode ``func`` or ``shift`` at SS, TT or FF
                      (``BLOCK.MODE.CORNER.sdc``), see below.
``cells_liberty_C``   The kit's standard-cell libraries of corner C, one a group and
                      threshold voltage (RVT, LVT, SLVT).
``macro_liberty``     The SRAM's library, ``fakeram_256x64.lib``: a typical view for
                      every corner, which the constraints derate by 10%.
``liberty_C``         The level's own Liberty view at corner C, for the level above.
``insertion_C``       The slice only: beside each view, the earliest and latest clock
                      arrival at the registers behind each pin (see Clocks and resets).
``block_liberty_C``   The top only: the slice's Liberty views of the same state, by which
``block_insertion_C`` the top times its eight slices, and their arrival files.
``pin_order``         The committed pin order (see Pin orders).
``feed_points``       The supply feed points of the level's drop check (see Power).
===================== =================================================================

The committed constraints count each port budget from the clock pin of a reference
register near the mean clock arrival, which the sign-off installation's helper picks on
the built tree at each corner. The hand-off's constraints are written from them, one
file a mode and corner, by ``flow/handoff/write_sdc.tcl``: it reads the final layout,
the libraries of the corner and the folder's SPEF in openroad, reads the committed SDC
with the tree taken as built, as sign-off's timing does, and writes what the timer holds
with each budget as a plain figure from the clock's ideal edge: the budget plus (inputs)
or minus (outputs) the clock's arrival at the reference register, late for ``-max`` and
early for ``-min``. Since that arrival differs by corner, so do the figures. Each file
names its source and holds clocks, propagated clocks, uncertainty, transition limits,
derates, drivers and loads, port delays, the mode's case analysis and the exceptions of
the committed file, whose reasons stand there; nothing else. Do not edit them: change
the committed file and run ``make handoff`` again.

To time a level, read in one session the libraries of one corner, the netlist, the SPEF
and the SDC of the mode and corner. In OpenSTA (``sta``), for the top at SS in the
functional mode, from inside ``build/handoff/vpf_top/post_eco``::

    foreach lib [glob asap7sc7p5t_*_SS_*.lib*] { read_liberty $lib }
    read_liberty fakeram_256x64.lib
    read_liberty vpf_slice_SS.lib
    read_verilog vpf_top.v
    link_design vpf_top
    read_spef vpf_top.spef
    read_sdc vpf_top.func.SS.sdc
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    report_checks -path_delay min_max

Read one corner a session; a library of each group and threshold voltage, as the manifest
lists them (the kit also holds a second SIMPLE RVT library at FF, 250407, which sign-off
does not read). Sign-off's timing also checks recovery, removal and clock gating, which
OpenSTA leaves out unless the two variables above are set. Time setup at SS, hold at FF
and both at TT, in both modes.

``make handoff-sta`` times every folder so, one session a level, state, mode and corner,
with ``tests/handoff_sta.tcl``, which reads only the files that the folder's manifest
names from the folder itself, and compares the worst setup and hold slack, and those of
the paths at output ports and from input ports, with sign-off's timing of the same
layout (``tests/handoff_compare.py``; a difference over 1 ps fails, as does a missing
file or figure). ``make handoff-sta-selftest`` sees it fail on a folder without its SDC
and on an input delay moved by 50 ps (``tests/cases/handoff_sta``). The comparison of the
current layouts is in the run record ``Hand-off folders``.

The slice's views before the ECO are those that the top was built on, written from the
slice's routed database before fill; after the ECO they are written from its final
database. The top's views are written from its final database one corner a session, with
the slices read by their own views of that corner (``make views-top``, and ``make
kit-eco-views-top`` after the ECO, on the kit's wire values and extraction rules).
