Late kit update
===============

The late kit update (Requirements, item 6) bans SLVT XOR2 and XNOR2 cells and every cell
below x1 drive in all Vts, and raises the ground and coupling capacitance of M1 to M7 by 10%,
both in extraction and in the wire values that placement and routing use. You make the
updated files from the installed kit with ``make kit``, which runs ``flow/kit/make_kit.py``
and then ``flow/kit/check_kit.py`` on ``build/kit``:

======================= ================================================================
File                    Content
======================= ================================================================
``banned_cells.txt``    One banned cell master a line, after two ``#`` comment lines
``setRC.tcl``           The kit's ``setRC.tcl`` with the M1 to M7 capacitances times 1.10
``rcx_patterns.rules``  The kit's OpenRCX rules with the M1 to M7 capacitances times 1.10
``manifest.txt``        Each input file and each output, with its SHA-256
======================= ================================================================

Each file says in its first line that ``make_kit.py`` wrote it. The folder is written again
when ``make_kit.py`` or any kit file that it reads changes in content.

Banned cells
------------

The rule is applied to the names of the standard cells in the kit's Liberty files
(``lib/NLDM/*.lib*``, every corner). A name reads as function, drive, optional variant and
Vt: ``NAND2xp33_ASAP7_75t_SL`` is the function ``NAND2`` at drive ``xp33`` in SLVT. The drive
is the text after the last lowercase ``x``, with ``p`` as the decimal point: ``x1p5`` is 1.5,
``xp33`` is 0.33 and ``xp2`` is 0.2. Letters after the drive name a variant (``BUFx12f``,
``ICGx4DC``). A cell is below x1 when its drive has no whole part. The Vt is the last word:
``R`` (RVT), ``L`` (LVT), ``SL`` (SLVT) and ``SRAM``, the kit's fourth Vt flavour. The flow
uses only the first three, but the rule covers all Vts, so the SRAM-Vt cells are banned as
well. A cell is banned as an SLVT XOR2 or XNOR2 when its Vt is ``SL`` and its function is
exactly ``XOR2`` or ``XNOR2``. The half adder ``HAxp5`` and the full adder ``FAx1`` contain
an XOR function but are not XOR2 cells: ``HAxp5`` is banned by its drive, and ``FAx1`` stays
allowed.

Physical-only cells (``FILLER``, ``FILLERxp5``, ``DECAPx1`` to ``DECAPx10``, ``TAPCELL`` and
``TAPCELL_WITH_FILLER``, in every Vt) are not banned. They have a LEF view but no Liberty
entry, and only supply pins, so they have no output and no drive. The number in their names is
a size: ``FILLERxp5`` is one site (0.054 um) wide and is the only filler that closes a
one-site gap, so banning it would leave gaps that no fill can close. ``make_kit.py`` finds
these cells as LEF macros that have no Liberty entry and only supply pins, and lists them in
the manifest. The dual flip-flops ``DFHV2Xx1`` to ``DFHV2Xx4`` also have a LEF view without a
Liberty entry, but have signal pins. No tool can choose them without Liberty, and their drives
are x1 and above, so the rule does not reach them; ``make_kit.py`` stops if a later kit puts
such a cell under the rule. The SRAM macros (``fakeram*``) have no drive in their names and
are outside the rule.

The counts for the installed kit, as ``make_kit.py`` and ``check_kit.py`` print them:

====== ======== ======== ========================== ======
Vt     Liberty  Below x1 SLVT XOR2 or XNOR2         Banned
       cells
====== ======== ======== ========================== ======
RVT    211      61       0                          61
LVT    211      61       0                          61
SLVT   211      61       6 (2 of them below x1)     65
SRAM   202      61       0                          61
Total  835      244      6                          248
====== ======== ======== ========================== ======

In every Vt, 35 functions lose all their cells, among them the hold buffers ``HB1`` to
``HB4``, the half adder ``HA``, ``MAJI``, ``NAND4``, ``NAND5``, ``NOR4``, ``NOR5``, 22 of the
AOI and OAI functions (``AOI31``, ``AOI222``, ``OAI211`` and ``OAI33``, for example) and
``A2O1A1I``, ``A2O1A1O1I`` and ``O2A1O1I``. ``XOR2`` and ``XNOR2`` lose only their SLVT cells
and their xp5 cells.

Wire values
-----------

``setRC.tcl`` gives the wire values that every layout stage reads (through
``flow_read_constraints``) for placement, the clock tree, repair and global routing, and that
synthesis reads too. The kit gives a capacitance per layer for M1 to M7 only, and a signal and
a clock value for wires whose layer is not yet known, which stand for wires on those layers.
All of them rise by 10%; resistances and vias are unchanged, and M8 and M9
have no line in the kit's file. Values in fF/um:

============== =========== ============
Line           Kit         Updated
============== =========== ============
M1             1e-10       1.1e-10
M2             1.84542E-01 2.029962E-01
M3             1.53955E-01 1.693505E-01
M4             1.89434E-01 2.083774E-01
M5             1.71593E-01 1.887523E-01
M6             1.76146E-01 1.937606E-01
M7             1.47030E-01 1.61733E-01
Signal wires   1.73323E-01 1.906553E-01
Clock wires    1.44549E-01 1.590039E-01
============== =========== ============

The kit's M1 value is a placeholder, as its comment says; it is scaled like the others. The
clock stage replaces the clock wire value with M5's (``set_wire_rc -clock -layer M5``), which
carries the rise with it.

Extraction rules
----------------

``rcx_patterns.rules`` gives the extraction for timing after routing and for the slice's
views, and sign-off reads it through a ``[[corner]]`` entry (see below). Each ``Metal N``
section holds tables of rows ``distance coupling ground resistance``: the ``OVER``,
``UNDER``, ``OVER a UNDER b`` and ``DIAGUNDER`` tables of a wire on metal N. ``make_kit.py``
multiplies the coupling and ground columns of every such row of metals 1 to 7 by 1.10;
distances, widths, resistances, the ``RESOVER`` tables (neighbour distances and resistance)
and metals 8 to 10 are unchanged. A table of M3 under M8 gives the capacitance of an M3 wire
and rises; a table of M8 over M3 does not. Products are written in full, so each is exactly
1.10 times the kit's printed value. In the installed rules, 2,005 coupling entries (1,229 of
them not zero) and 2,005 ground entries (1,821 not zero) rise, and 9,283 other numbers stay
as they were.

Extracted with each set of rules (``extract_parasitics -ext_model_file``, then the sum of the
``*D_NET`` totals of the SPEF), the slice's final layout, 28,410 nets on M1 to M5, has
41.43 pF of wire capacitance with the kit's rules and 45.57 pF with the updated ones in
laypnr from the database, a ratio of 1.1000; openroad from the DEF gives 37.45 and 41.20 pF,
also 1.1000. Both read the comment line at the top of the rules without effect on the SPEF.

Sign-off
--------

Sign-off extracts the final layout itself and does not read ``setRC.tcl``. A ``[[corner]]``
entry's ``rcx`` names the OpenRCX rules of that corner in place of the kit's; ``lib`` would
replace the kit's Liberty of the corner and ``extra_lib`` add files to it; ``role`` (slow,
typical, fast) and ``rc`` (max, nom, min) say what the corner is. The locked limits name the
corners ``SS``, ``TT`` and ``FF`` with their roles, and a project file may add only ``lib``,
``extra_lib`` and ``rcx`` to them. The update changes no cell, so a post-ECO configuration
needs ``rcx`` alone:

.. code-block:: toml

   [[corner]]
   name = "SS"
   rcx = "build/kit/rcx_patterns.rules"

   [[corner]]
   name = "TT"
   rcx = "build/kit/rcx_patterns.rules"

   [[corner]]
   name = "FF"
   rcx = "build/kit/rcx_patterns.rules"

Sign-off has no check of banned cells: ``[[allow]]`` lists latches, loops and similar
structures of the netlist, not cells. The project's own layout measurement counts them.

The check
---------

``check_kit.py`` compares the folder with the installed kit and exits non-zero on any
difference, a missing file or a number that it cannot read:

- It derives the banned cells again from the Liberty files, with a reading of the names of
  its own, and requires the list to hold exactly those cells, once each. It names each cell
  that is missing or listed without reason.
- It compares the rules and ``setRC.tcl`` with the kit's line by line, after the comment
  lines at the top. Each M1 to M7 capacitance must equal 1.10 times the kit's value as a
  decimal (a rounded product fails), and every other word and number must be the kit's.
- It requires each input in the manifest to have the SHA-256 recorded there, so a folder made
  from an older kit fails.

It prints the counts per Vt and per reason, and the entries scaled. ``make kit-selftest``
runs ``flow/kit/check_kit_selftest.sh``, which makes 15 bad copies of the folder (an M3
coupling value scaled by 1.0, an M5 ground value rounded, an M8 value scaled, an M3
resistance scaled, a number that cannot be read, the rules cut short or missing, a banned
SLVT XOR2 or SRAM-Vt cell taken off the list, an allowed LVT XOR2 or the filler
``FILLERxp5`` added to it, the list's header removed, an M4 capacitance or an M3 resistance
wrong in ``setRC.tcl``, and a changed kit file). The check must fail on each with the line
that names the fault.
