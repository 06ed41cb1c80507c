Kit update ECO
==============

A late update of the ASAP7 kit bans cells and raises the wire capacitance. This page tells
you how the signed-off layouts of the slice and the top are brought to the new kit by an
ECO, what the ECO changes, how its cell replacements are proved, and what was run.

The update
----------

- Banned: every SLVT ``XOR2`` and ``XNOR2``, and every cell of a drive below x1 in all
  three thresholds, that is every ``xp`` drive (``xp2`` to ``xp75``). This takes the hold
  buffers ``HB1xp67`` to ``HB4xp67``, the half adder ``HAxp5`` and 31 functions that the kit
  has in ``xp`` sizes only. Of the 606 cells of the slow Liberty, 187 are banned.
- M1 to M7: ground and coupling capacitance 10% higher.
- The kit's generator writes ``build/kit/banned_cells.txt`` (one cell a line, ``#``
  comments), ``build/kit/setRC.tcl`` (layer values for placement and routing) and
  ``build/kit/rcx_patterns.rules`` (extraction). The ECO reads these three files and
  nothing else of the update.

Replacement rules
-----------------

``flow/eco/replacements.py`` writes the replacement table, one row a banned cell, from the
kit's slow Liberty and the banned list. ``flow/eco/replacements.tsv`` is the table for the
update's rule applied to the Liberty (``--derive``), with the number of instances of each
banned cell in the two signed-off databases; the ECO makes its own table from the kit's
list. The rules:

1. A banned cell becomes an allowed cell of the same function: the same input and output
   pin names, and for every output the same truth table of its Liberty ``function`` over
   all inputs. The column ``check_or_cells`` says whether the two function strings are
   also equal as text; for every swap of this update they are.
2. The threshold stays where the function has an allowed cell in it, so that leakage and
   the repair's choice of threshold stay as they were. An SLVT ``XOR2`` or ``XNOR2`` goes
   to LVT, the next threshold in speed.
3. Within the threshold, the cell's own size where it is allowed (only the SLVT ``XOR2``
   and ``XNOR2`` of x1 and x2, whose LVT twins have the same footprint), else the allowed
   size of least area. ``XOR2x2`` and ``XNOR2x2`` are smaller than their x1 (11 sites
   against 12), so ``xp5`` goes to x2.
4. Where no allowed cell has the function, the table names a decomposition from
   ``flow/eco/decompositions``. Its cells take the banned cell's threshold, and each passes
   through rules 1 to 3 itself: the SLVT half adder takes an LVT ``XNOR2x2``.
5. A banned name that no Liberty file has would be a row of kind ``physical``: the swap
   takes the old fill out, and the fill stage does not use it. The installed kit's list has
   no such name, since the rule reaches only cells with a drive, so fillers, taps and decaps
   stay allowed. ``FILLERxp5`` in particular stays in use: it is the only one-site filler.

============================ ================= ========== ==========
Banned                       Replacement       Slice      Top
============================ ================= ========== ==========
``OAI22xp33``, ``xp5``       ``OAI22x1``       5,112      7,990
``HB1xp67`` to ``HB4xp67``   ``BUFx2``, chains 2,715      10,358
``INVxp33``, ``xp67``        ``INVx1``         1,585      4,743
``NOR2xp33``, ``xp67``       ``NOR2x1``        1,430      420
``XNOR2xp5``                 ``XNOR2x2``       777        47
``NAND2xp33``, ``xp5``       ``NAND2x1``       525        258
``AOI221xp5``                ``AOI221x1``      406        76
``AOI21xp33``, ``xp5``       ``AOI21x1``       297        78
``AOI22xp33``, ``xp5``       ``AOI22x1``       311        21
``OAI21xp33``, ``xp5``       ``OAI21x1``       210        285
``XOR2xp5``                  ``XOR2x2``        156        24
other swaps                  x1 of the family  283        126
SLVT ``XOR2``, ``XNOR2``     LVT, same size    6          0
decompositions (below)                         2,059      1,676
**all banned instances**                       **15,872** **26,102**
============================ ================= ========== ==========

Counts are instances in the routed databases of commit a18acac (``flow/eco/count_masters.tcl``):
139 banned cells occur in the slice, 115 in the top. The layouts of commit a8726af have
16,909 in the slice and 22,355 in the top. ``HB1xp67`` becomes ``BUFx2`` of its threshold, the
smallest allowed buffer. ``HB2xp67`` to ``HB4xp67`` become chains of two to four ``BUFx2``
(decompositions ``HB2`` to ``HB4``), so that they keep about their delay: swapped for one
``BUFx2``, the chains of ``HB4`` and ``HB2`` on the top's host inputs lost up to 60 ps of hold at
FF, and the repair stage left 13 of them 37 ps short. The repair stage mends what hold is left
with allowed buffers.

Decompositions
--------------

Each decomposition is a Verilog module ``eco_FAMILY`` with the banned cell's ports, written
with RVT cells; the table gives the cells of each threshold. The reason for every one of
them is the same: the kit has the function only in ``xp`` sizes.

================ ==================================== ======= =====
Function         Cells                                Slice   Top
================ ==================================== ======= =====
``OAI322``       ``OR3x1``, ``OA22x2``, ``NAND2x1``   1,112   50
``O2A1O1I``      ``OA21x2``, ``NOR2x1``               249     74
``NOR4``         ``OR4x1``, ``INVx1``                 121     619
``OAI32``        ``OR3x1``, ``OAI21x1``               87      45
``NOR5``         ``OR5x1``, ``INVx1``                 86      36
``OAI221``       ``OA22x2``, ``NAND2x1``              84      490
``NAND4``        ``AND4x1``, ``INVx1``                50      35
``OAI31``        ``OR3x1``, ``NAND2x1``               50      13
``OAI211``       ``OA211x2``, ``INVx1``               35      40
``A2O1A1I``      ``AO21x1``, ``NAND2x1``              30      19
``AOI31``        ``AND3x1``, ``NOR2x1``               29      21
``OAI321``       ``OA31x2``, ``OAI21x1``              27      0
``OAI33``        ``OA33x2``, ``INVx1``                21      106
``AOI321``       ``AO32x1``, ``NOR2x1``               20      81
``AOI32``        ``AO32x1``, ``INVx1``                16      24
others (16)      two cells each                       42      23
================ ==================================== ======= =====

The other sixteen are ``A2O1A1O1I``, ``AOI222``, ``AOI311``, ``AOI322``, ``AOI33``,
``AOI331``, ``AOI332``, ``AOI333``, ``HA``, ``MAJI``, ``NAND5``, ``OAI222``, ``OAI311``,
``OAI331``, ``OAI332`` and ``OAI333``; ``HA``, ``MAJI``, ``AOI332``, ``AOI333`` and
``OAI333`` occur in neither level. The choice between forms of equal cell count went to
the smaller area; ``OAI322`` needs three cells, since no allowed cell has an inverting
product of three sums.

Proofs
------

``tests/eco_cells.py`` proves every row of the table with eqcheck. It makes the table
afresh and fails if ``flow/eco/replacements.tsv`` differs from it. The golden netlist holds
every banned cell, the candidate its swap or its decomposition module with the table's
cells, side by side with ports of their own; eqcheck reads every cell's function from the
kit's slow Liberty (it needs no Verilog model). A pass needs eqcheck's ``EQUIVALENT`` with
every output compared, no instance dropped, and no banned or unknown cell in the
candidate. A difference, no answer, a refused input or a missing tool fails. The
``--selftest`` puts ``tests/cases/eco_cells/OAI322.v``, whose OR pairs are crossed, in
place of the right ``OAI322`` and requires the proof to fail on the three ``OAI322`` rows
alone.

``flow/eco/equiv.sh`` proves a level's netlist after the ECO equal to its signed-off
netlist, register by register, with the SRAMs and the slices compared at their pins. Its
``--selftest`` turns one ``OAI22x1`` of the candidate into an ``AOI22x1`` and requires
``not equivalent``. To run the proofs and make the table again::

    python3 tests/eco_cells.py                  # the committed table, by the update's rule
    python3 tests/eco_cells.py --selftest
    python3 tests/eco_cells.py --banned build/kit/banned_cells.txt \
        --table build/vpf_slice/kit_eco/replacements.tsv
    python3 flow/eco/replacements.py --derive --out flow/eco/replacements.tsv \
        --count slice=SLICE_COUNTS --count top=TOP_COUNTS --counts-note "..."

The count files come from ``flow/eco/count_masters.tcl`` (``ECO_DB`` and ``ECO_COUNTS``,
run in laypnr: OpenROAD refuses the databases, which laypnr wrote with a newer schema).

Stages
------

Each stage is a script in ``flow/eco/`` that runs in laypnr from the repository's root,
sources the level's ``setup.tcl`` with ``FLOW_DIR`` set to the ECO's folder, and saves its
database there. The variables are ``ECO_BLOCK``, ``ECO_DIR``, ``ECO_KIT``, ``ECO_TABLE``,
``ECO_INPUT`` (swap only), ``ECO_VIEWS`` (the top: the slice's ECO views) and ``THREADS``.

=============== ================== =========================================================
Script          Database           Work
=============== ================== =========================================================
``swap``        ``swap``           The signed-off database; the old fill taken out; each
                                   banned cell swapped in place, or decomposed into cells
                                   placed side by side from its origin; ``changed.txt``
``legalize``    ``legal``          Unchanged cells ``LOCKED``, ``detailed_placement``,
                                   ``PLACED`` again; where a changed cell finds no room,
                                   the unchanged standard cells within 6 um of a changed
                                   cell are freed and those that move listed in
                                   ``moved.txt``; fails if any other unchanged cell moved
``clock_slew``                     ``legal`` extracted by laypnr with the kit's rules; each
                                   clock buffer whose input the timer's slew check reports
                                   over its clock-path limit is given a place a quarter of
                                   the way toward its driver, in ``clock_moves.txt``; the
                                   move lengthens the wire that the buffer drives, and the
                                   stage does not time that wire again
``route``       ``route``          Those clock buffers moved and legalized with every
                                   other cell locked; the wires of every net on a changed
                                   cell or a moved clock buffer destroyed, incremental
                                   global route, detailed route; a stop on DRT-1231 takes
                                   the named cell's nets too and routes again; nets at
                                   violations left are routed again
``repair``      ``repaired``       The kit's ``setRC.tcl`` in place of the platform's (it
                                   must set every layer the platform's sets), every banned
                                   cell ``dont_use``, extraction by the kit's rules; setup
                                   sizing, its cells legalized with the others locked;
                                   hold buffers (named ``hold*``) on paths under
                                   the setup margin taken out where hold keeps its margin;
                                   ``repair_routed_timing`` for hold (margin 8 ps), slew,
                                   capacitance and setup, routing what changed, in passes
                                   (below); checks left under their margins mended by
                                   threshold voltage (never onto a banned cell), the
                                   buffers beside the pins included; the top's inputs
                                   of ``clk`` timed 8 ps later, as flat timing counts
                                   their budgets
``fill``        ``final/BLOCK``    The flow's ``flow_final`` with its fill cells less the
                                   banned ones; fails on an empty gap or a banned cell
``views``                          Each level's LEF and a Liberty view and SPEF a corner,
                                   the slice's from ``repaired``, the top's from its final
                                   database, with the kit's rules
``timing``                         Any database timed with the kit's values (baseline)
=============== ================== =========================================================

``flow/eco/eco.mk`` gives the make targets. It reads the signed-off database by its content
and never rebuilds it. The flow already has ``eco-slice`` and ``eco-top`` (its own ECO
stage), so the targets are ``kit-eco-slice`` and ``kit-eco-top`` (GDS and equivalence),
``kit-eco-STAGE-LEVEL`` for ``table``, ``swap``, ``legalize``, ``route``, ``repair``,
``fill``, ``gds``, ``equiv``, ``selftest`` and ``baseline``, ``kit-eco-views-slice``,
``kit-eco-cells`` and ``kit-eco-cells-selftest``. ``KIT`` (``build/kit``) names the kit's
folder and ``ECO_THREADS`` (4) the threads. Everything goes to ``build/BLOCK/kit_eco/``.

Places kept
-----------

The requirements' exit criterion says that the ECO moves no slice outline, pin or macro.
Sign-off's ``[frozen]`` table keeps the ports, pins, pin order and outline, but compares
no place of an SRAM or a slice. Two things keep and check the rest.

The check. ``tests/frozen_places.py`` reads a level's signed-off DEF
(``build/BLOCK/final/BLOCK.def``) and its ECO's (``build/BLOCK/kit_eco/final/BLOCK.def``)
as streams, up to the end of their ``COMPONENTS`` and ``PINS`` sections, with the LEF
files that the level's GDS is made from (the top's with the slice's ECO LEF). A macro is
an instance of a master whose LEF ``CLASS`` is ``BLOCK``, ``PAD``, ``RING`` or ``COVER``:
the twelve ``fakeram_256x64`` of the slice, the eight ``vpf_slice`` of the top. Every
macro must keep its master, origin, orientation and placement status; every port its
layers, shapes, placement point, orientation and status; the outline its ``DIEAREA``; and
no macro or port may appear or go. Each difference is printed, then the counts compared::

    make frozen-places-slice
    make frozen-places-top
    make frozen-places-selftest

It cannot pass on what it could not read: a missing file, a missing ``COMPONENTS`` or
``PINS`` section, a line outside a statement, a section whose count differs from its
statements, a master in none of the LEF files, or no macro at all ends it with exit code
2 (a difference with 1). The selftest runs the check on the hand-written cases of
``tests/cases/frozen_places/``: the good pair, whose ECO resizes, moves, adds and removes
standard cells, must pass, and each bad case (a macro moved, flipped, made ``PLACED``,
missing or new; a pin moved, on another layer, of another shape or missing; no ``PINS``,
no ``COMPONENTS``, a line that is no statement, a wrong count, an unknown master, no
macro, no file) must fail for its own reason, with its one difference alone. ``make
signoff-eco`` runs the two checks and the selftest; ``make test`` runs the selftest.

The lock. Both placements of the repair stage move only what the repair changed. After
``repair_timing -setup``, the cells that it added or resized are legalized by
``detailed_placement`` with every other placed cell ``LOCKED``, with the legalize
stage's procedures in ``flow/eco/common.tcl``: lock the unchanged cells, free those within
6 um of a changed cell only if legalizing fails, report the displacement, fail if a locked
cell moved. ``repair_routed_timing`` makes room for the cells that it enlarges by shifting
their neighbours along the row; it also does so in the setup repair, by a few sites. After
each repair the cells moved with their master kept go back to their place, the added and
resized cells are legalized around them, and their nets are routed again. A resized cell
that legalizing puts more than 10 um from its place takes its old master and place back,
and the changed cells are legalized again (three rounds at most). Where the top's host port
registers stand packed against the west edge, the legalizer had put three of them, resized
for setup, 73 to 79 um south, and their leaf clock net, routed again out to them, read
75.8 ps of clock slew at SS. The routed
repair then runs again, since the legalization costs it some timing, until a pass shifts
no cell (four passes at most). ``reports/eco_repair_placement.rpt`` and the log give for
each repair the cells added, resized and removed, the cells that it shifted (listed, with
the distance), and the displacement of the legalization: changed cells moved, mean and
largest, and unchanged cells moved, which must be 0.

What was run
------------

The fourth ECO run takes the databases that commit 6a0e55e's flow builds (the layouts of
its clean-clone ``make signoff``) with the kit that ``make kit`` writes, and ``make
signoff-eco`` signs its layouts off with ``signoff/vpf_slice_eco.toml`` and
``signoff/vpf_top_eco.toml`` and counts their banned cells. Its figures, the earlier runs
on the layouts of commits a18acac, 664f46e and a8726af, and the sign-off runs are in the
run record ``runs/kit_eco.rst``. From commit 401b804 on, ``make signoff`` runs the ECO and
its sign-off after the frozen design's, and the release run of that commit built the same
ECO layouts from a clean clone (``runs/release_1_0.rst``).

The sixth run, in the same record, measured the lock of the repair stage and the
frozen-places check on the fifth run's layouts (commit 04b55c2) with the scripts of commit
da754f2: no macro, pin or unchanged cell moved, and the flow's timing after repair and
sign-off's slack stayed met at both levels.
