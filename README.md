# Cagliari-VPF

Cagliari-VPF is the vertical-parity page formatter of an eight-channel SSD controller. It
checks the CRC-32 of 4 KiB host sectors, deals their 512-byte chunks across the 16 codeword
slots of a four-plane page, adds one parity slot that holds the XOR of the other fifteen,
and rebuilds a codeword that its decoder failed from its fifteen siblings. The block
`vpf_top` runs at 1.40 GHz (714 ps) at SS on ASAP7 and holds eight copies of the hardened
partition `vpf_slice`, one per channel, each with six contexts of two 256 x 64 SRAM banks.

![The top's final layout: the spine west, the eight slices in one column east](runs/top_final.png)

The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the
design review in `doc/design_review.rst` and its status in `doc/review.rst`. The run
records are under `runs/`.

## Status

Main is on its way to release 1.1 and is not signed off: its release run, one clean-clone
`make signoff SIGNOFF_FLAGS=--release`, has not been run. Since release 1.0 the top's clock
is a trunk of BUFx24 down the spine with a tap level with each slice (`runs/top_clock.rst`),
the slice's scan chains are ordered by leaf with lockup latches between leaves, hold is
mended to the flow's full margin (`runs/hold_scan.rst`), every SDC limits data and
clock-path transitions, the kit update's ECO keeps the delay of the hold cells it replaces,
locks every cell that its repairs do not change and moves a clock buffer whose input slew
the raised capacitance takes over the limit (`runs/kit_eco.rst`), the hand-off folders
carry SDCs with plain port delays and are timed alone (`runs/handoff.rst`), and the IR-drop
feed points follow the bump array and the top's via stacks (`runs/ir_top.rst`). The top
finds sector boundaries by counting each channel's beats, and was laid out again for it
(`runs/top_sector_count.rst`). The top's ECO stages time its inputs as flat timing counts
their budgets, and the kit update's ECO may change the flavour of the buffers beside the
pins (`runs/flat_budgets.rst`). The top was laid out again in commit 02fddfb so that every
clock pin meets the SDCs' clock-path slew limit of 71 ps, which sign-off's electrical check
does not judge (`runs/clock_slew.rst`, Known issues below). On the top's layout of 02fddfb
and its ECO layout (the slice's layout is that of 04b55c2 and its ECO layout that of
2f44d9f, with the same DEFs byte for byte) each of the four configurations had a whole
sign-off run with SIGNOFF PASS, the top's two recorded in `runs/signoff.csv`. Flat timing
is met before the ECO and misses after it by 3.5 ps of setup at one host input. Still open
besides: the hand-off's timer differs from sign-off on shift-mode hold, and the top's drop
has not the 10% margin that was asked (`signoff/pending`, Open items below). The hand-off folders and their timing (`make handoff`,
`make handoff-sta`) were last made on the layouts of e9fb5aa and abf6ae4. Every setup and hold slack and power
figure below is an estimate: it rests on the SRAM's only timing view, at typical
conditions, whose delays the constraints derate by 10% (late x1.10, early x0.90).

Release 1.0, commit 401b804 (`doc/release.rst`, `runs/release_1_0.rst`), is not signed
off by one release run. Each of the four configurations (slice and top, before and after
the late kit update's ECO) passed `signoff run`, but not all in one `make signoff`. In the
clean clone's `make signoff` of 401b804 the top before the ECO stopped on a full disk and
passed when run again by hand on the same build. The top after the ECO had no record at
401b804, so it was signed off with `--record` and then judged under the release bars
against the record that the same build had just written, a comparison that could not
fail. `make signoff` at 401b804 with `SIGNOFF_FLAGS=--release` cannot pass, and in that run
`make flat-clocks` and `make flat-eco-clocks` fail: registers on either side of slice 4's
pins stand up to 34.0 ps apart at SS (36.9 ps after the ECO), over the 30 ps that the
budgets assume. The table gives the figures of the commit that a row names, and release
1.0's otherwise.

The RTL was frozen at commit 8142541 and changed twice since. In commit 291e872 a rebuild's
open waits while the write bus holds a word of its context, because the slice bench's
`test=cfg_change` deadlocked when `cfg_wr_ctx` moved while a page's last word waited on
`ch_wr_ready` (DR-5 in `doc/review.rst`). In commit 1e54ece the top counts each channel's
256 beats to find its sectors, because a sector with a misplaced `host_wr_last` gave the
next page on its channel the previous page's parity slot (the top bench's `test=errors`).
A later RTL change needs a reason from a report, a review or a failing test, named in its
commit message.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Page with parity, back to back | 8,192 cycles | 8,192 | slice and top benches, `FIGURE page_cycles` |
| Rebuild, back to back | 8,192 cycles | 8,192 | slice and top benches, `FIGURE rebuild_cycles` |
| Write latency, host to channel | 10 cycles | 9 | top bench `test=latency`, channels 0, 7, 3, 4 |
| Read latency, channel to host | 10 cycles | 9 | top bench `test=latency`, channels 0, 7, 3, 4 |
| Setup and hold, slice, both modes, SS and FF | 0 ps | estimate: setup +5.7 ps, hold +5.6 ps (04b55c2, whole run; rebuilt with the same DEF at e9fb5aa and run again); release 1.0: +5.6 / +1.1 ps | `runs/signoff_1_1.rst`, `runs/hold_scan.rst` |
| Setup and hold, top, both modes, SS and FF | 0 ps | estimate: setup +6.4 ps, hold +5.7 ps (02fddfb, whole run); e9fb5aa: +7.7 / +2.4 ps; 1e54ece: +2.0 / +2.4 ps; 2f44d9f: +5.2 / +6.6 ps; release 1.0: +8.9 / +10.1 ps | `runs/flat_budgets.rst`, `runs/top_sector_count.rst`, `runs/signoff_1_1.rst` |
| Setup and hold, flat, top with its slices | 0 ps | estimate: 02fddfb: setup +4.8 ps at SS, hold +5.7 ps at FF, both modes; e9fb5aa: +2.8 / +2.4 ps; 1e54ece: -6.2 / +2.4 ps; 2f44d9f: -1.9 / +3.7 ps; release 1.0: +8.7 / +9.9 ps | `runs/flat_budgets.rst`, `runs/flat_timing.rst` |
| Setup and hold after the kit update | 0 ps | estimate: 02fddfb, whole runs: slice +3.4 / +7.7 ps, top +7.9 / +4.0 ps, **flat missed**: -3.5 ps setup at one host input, hold +3.9 ps; abf6ae4: top +8.7 / +4.3 ps, flat +2.1 / +4.9 ps; 0c861ea: top +3.7 / +7.0 ps, flat -6.0 / +7.8 ps; release 1.0: slice +7.8 / +3.2, top +10.3 / +10.3, flat +6.3 / +10.2 ps | `runs/flat_budgets.rst`, `runs/top_sector_count.rst`, `runs/kit_eco.rst` |
| Uncertainty | setup 21 ps (APB 300), hold 8 ps | as set in every SDC, checked by sign-off | sign-off `sdc` |
| Port budgets | host 357 ps, channel 286 ps, APB 4.5 ns | as set in the top's SDC, checked by sign-off | sign-off `sdc`, `slack` |
| SLVT share | 25% of cells | 02fddfb: slice 12.29%, top 12.40%, whole block 12.31%; after the ECO 11.96% | `make measure-top`, `make measure-eco-top` |
| Slice outline at 63% utilization | 19,100 to 20,150 um2 | 175.34 x 112.05 um, 19,647 um2; 63.57% at the floorplan, 66.22% final | sign-off `goals`, `make measure-slice`, CI's layout check |
| Top outline and aspect | at most 312,000 um2, about 3:1 | 319.68 x 958.77 um, 306,500 um2, 3.00 | sign-off `goals`, `make measure-top` |
| Channels between slices | 10 um | 8.91 um | `make measure-top` |
| Routing layers | slice M1-M5, top M1-M7 | signals from M2; none above | sign-off `routing` |
| Static IR drop, slice + top | 3% per rail | 02fddfb: VDD 0.35% + 2.21% = 2.56%, VSS 0.44% + 2.10% = 2.54% (slice 0.75%, top 2.25%); after the ECO VDD 0.35% + 2.24% = 2.59%, VSS 0.43% + 2.12% = 2.55%; release 1.0: VDD 0.26% + 2.21%, VSS 0.43% + 2.10% | `runs/flat_budgets.rst`, `runs/ir_top.rst` |
| Registers across a slice's pins | 30 ps (own bound, from the slices' 30 ps of output hold; the requirements give no skew limit, and sign-off's `clocks` check holds each level's port registers within 30 ps of their mean) | 02fddfb: 22.5 ps at SS, 20.4 ps at FF; after the ECO 28.5 / 19.0 ps; e9fb5aa: 19.7 / 18.3 ps; release 1.0: 34.0 ps at SS | `make flat-clocks`, `make flat-eco-clocks`, `runs/flat_budgets.rst` |
| Clock-path slew, every pin of each clock's network, SS and FF, both modes | 71 ps (own limit, in every SDC: 10% of `clk`'s period, kept for `pclk` and the shift mode) | 02fddfb, on openroad's extraction with via resistance: slice 57.0 ps, top 60.5 ps; after the ECO slice 59.1 ps, top 62.2 ps; 0 pins over. The top of e9fb5aa read 72.3 ps (2 pins over) and its ECO layout 78.1 ps (4 over) | `make measure-slice`, `make measure-top`, `make measure-eco-*`, `runs/clock_slew.rst` |
| Scan chains flushed | every chain shifts | slice 8 of 8, top 70 of 70 | `make scan-slice`, `make scan-top` |
| Coverage, lines and branches | 90% | slice 100% / 99.55%, top 100% / 99.72% | sign-off `coverage` |
| Sign-off, each level before and after the ECO | SIGNOFF PASS | 02fddfb, whole runs, one at a time in one build: slice 28 checks, top 29 (with `--record`), slice after the ECO 29, top after the ECO 30 (with `--record`); the release run is still to come. Release 1.0: each passed, but not in one release run | `runs/flat_budgets.rst`, `runs/signoff_1_1.rst`, `runs/release_1_0.rst` |
| Banned cells after the kit update | 0 | 0 at both levels (02fddfb) | `make measure-eco-slice`, `make measure-eco-top` |
| Macros, slices and ports after the ECO | no move (requirements' exit criterion 3) | 02fddfb: slice 12 SRAMs and 421 pins, top 8 slices and 1,925 pins, 0 differences; unchanged cells locked around both repairs, 0 moved; no clock buffer moved for its slew | `make frozen-places-slice`, `make frozen-places-top`, `runs/kit_eco.rst` |
| Hand-off folders, both levels, before and after the ECO, each timed alone | GDS, LEF, Liberty views, netlist, SPEF, an SDC a mode and corner with plain port delays, the kit's libraries, pin order, feed points; plain sta agrees with sign-off within 1 ps | e9fb5aa and abf6ae4: 80 of 96 figures agree (every one of the functional mode, to 0.001 ps); 16 of the shift mode's hold differ by up to 7.1 ps, from the clock gates' `when` conditions that sign-off removes from its copies of the SEQ libraries (open) | `make handoff`, `make handoff-sta`, `runs/handoff.rst` |

The static drop is shared out as 0.75% to the slice and 2.25% to the top. The slice's check
is fed at the top's via stacks over its M5 straps, the top's on the M9 straps under each
bump pad (DR-13).

## Size

Synthesis at SS gives the slice 23,275 cells besides its 12 SRAMs (commit 04b55c2) and the
top 36,715 cells besides its eight slices (commit 1e54ece), as sign-off's `size` check
counts them (`synth_cells`; the synthesis logs' own totals, 23,287 and 36,723, count the
macros and slices too). The whole block so has about 223,000 cells and 96 SRAMs against
the estimate of 330,000. `N_CTX` stays at 6: it is the only value that gives the required
12 SRAMs per slice, and 7 would add about 1,700 cells a slice, still far from 37,000. The
corrected planned size is 23,300 cells a slice and 36,700 at the top. The design is
neither padded nor cut. After layout (commit 02fddfb) the slice has 28,182 cells and the
top 56,685, without fill, taps and decaps. The records of release 1.0 in `runs/signoff.csv`
gave 22,591 and 36,116 for the netlists of that release, before the constraints limited
transitions.

## Building

You need the tools named in `tools/README.rst` (synthesis, place and route, the
four-state simulator and the equivalence checker), Verilator, OpenROAD, Python 3 with the
KLayout module, the ASAP7 platform under `$FLOW_HOME`, and the sign-off command `signoff`,
which judges every result. Only a `signoff run` that ends in SIGNOFF PASS signs the design
off.

    make test              # the test command: benches, proofs, sign-off function checks, flow, layout checks
    make gds-slice         # one level to GDS; stages synth, floorplan, place, groute, clock, route, eco, final
    make views-slice       # the slice's LEF, and Liberty and SPEF a corner, for the top
    make gds-top
    make signoff           # both levels to GDS, sign-off at each and the project's own checks, then the same after the ECO
    make views-top         # the top's LEF, and Liberty and SPEF a corner, for the chip
    make kit               # the late kit update, written from the installed kit into build/kit
    make kit-eco-slice kit-eco-views-slice kit-eco-top kit-eco-views-top   # the update applied by ECO
    make signoff-eco       # the ECO part alone: kit check, sign-off of both ECO layouts, banned cells, flat timing
    make handoff           # GDS, LEF, Liberty, netlist, SPEF, SDC and pin order of each level, before and after the ECO

`make signoff` runs `signoff run` at each level with `--record` (slice first), then
`measure-*` (utilization, SLVT share, channels, aspect, banned cells, clock skew and
insertion, clock-path slew against each SDC's limit, on openroad's extraction of the final DEF with the kit's via resistance), `scan-*` (a flush of every chain in the final netlist),
`pins-*` (one gate beside each slice pin, and each level's pins against its committed pin
order), `flat-timing` and `flat-clocks`, then the kit update's steps (`make signoff-eco`),
and each check's selftest. The kit update's layouts have their own sign-off
configurations, `signoff/vpf_slice_eco.toml` and `signoff/vpf_top_eco.toml`, with the same
limits, the kit's extraction rules and a `[frozen]` table; `measure-eco-*` must count no
banned cell and measures the clocks on the kit's extraction rules and via resistance, `frozen-places-*` compare each macro's and port's place with the signed-off DEF, and `flat-eco-timing` and `flat-eco-clocks` time the ECO layouts flat. `handoff-sta` then times each hand-off folder alone and compares it with sign-off.
`make signoff SIGNOFF_FLAGS=--release` applies the release bars at each level instead of
recording; they compare the figures with `runs/signoff.csv`, so a configuration without a
record yet is given `SIGNOFF_FLAGS_NAME=--record` (NAME as `vpf_top_eco`). `make handoff` writes each level's views into
`build/handoff/LEVEL/pre_eco` and `post_eco` with a manifest (`doc/integration.rst`). `build/` is a link to a folder outside the checkout. Each stage saves a
database and is redone only when the content of its inputs changes; with the thread count
pinned (`THREADS`, 8 by default) a rebuild repeats exactly.

## Known issues

Sign-off's electrical check does not judge the SDCs' clock-path slew limit of 71 ps
(`set_max_transition -clock_path`): its slew items compare each pin with the data limit of
320 ps only. `make measure-top` and `make measure-eco-top` judge it, on openroad's
extraction with the kit's via resistance, as sign-off extracts. On the top's layout of
commit e9fb5aa and its ECO layout of abf6ae4, `vpf_top:electrical:slew/func/SS` and
`slew/shift/SS` had 2 pins over (72.3 ps) and `vpf_top_eco:electrical:slew/func/SS` and
`slew/shift/SS` 4 (78.1 ps). The layouts of commit 02fddfb read 60.5 ps at SS, and 62.2 ps
after the ECO, with no pin over; the slices read 57.0 and 59.1 ps (`runs/clock_slew.rst`).
The flow's own stages still judge clock slew on laypnr's extraction, which reads long clock
wires on M6 and M7 5 to 8 ps lower, so the trunk and the trees keep their buffers at most
60 to 120 um apart.

## Open items

- Release 1.1 is not run: one clean-clone `make signoff SIGNOFF_FLAGS=--release` at the
  release commit, against the records in `runs/signoff.csv`.
- Flat timing of the ECO layouts (`make flat-eco-timing`, commit 02fddfb) misses by 3.5 ps
  of setup at SS at one host input, `host_wr_crc[5]` into `u_host_wr.port_crc[5]$_DFF_P_`,
  where the kit update's repair stopped at +3.4 ps in its own timer against the 20 ps that
  it aims at (`signoff/pending`, `runs/clock_slew.rst`). So `make signoff` fails there.
- The top's input budgets in flat timing rest on a figure measured once: the ECO stages
  time the inputs of `clk` 8 ps later than the constraints, from the 7.4 ps by which the
  mean clock arrival over every flip-flop lay after the top's own on the layout of
  1e54ece. The flow cannot measure it, and a layout whose slices come later would need it
  measured again (`runs/flat_budgets.rst`). Flat setup at SS is +4.8 ps before the ECO (02fddfb).
- The hand-off's own timer (`make handoff-sta`) reads shift-mode hold up to 7.1 ps away
  from sign-off's, past its 1 ps tolerance: the kit's clock gates carry `when` conditions
  on their clock arcs that sign-off's copies of the libraries leave out (16 of 96 figures
  on the layouts of e9fb5aa and abf6ae4; `runs/handoff.rst` gives the cause). After the
  ECO it reads the top's shift-mode hold at FF as -1.4 ps, where sign-off reads +4.3 ps.
- The top's static drop has not the 10% margin (2.02%) that was asked (`runs/ir_top.rst`).
  The check draws each slice's current at the middle of its M5 strap pins, so most of the
  drop that it reads lies in the slices' own straps; a denser grid over the SRAM rows does
  not move it.
- The top has 5,781 hold buffers (02fddfb; 6,434 at e9fb5aa, 6,463 at 1e54ece, 2,310 of them on slice
  pins; 5,206 at 2f44d9f); on the layout of 04b55c2 flat timing showed those on slice pins with at least 60 ps
  of hold at FF to spare (`runs/hold_scan.rst`). The top's scan chains have no lockups between leaves, and 561
  hold buffers sit on their hops.
- Around the kit ECO's routed repair, which shifts neighbours of the cells it enlarges, the
  shifted cells are put back and the repair runs again until none shifts; a fourth pass
  that still shifted cells would leave them put back without timing recovery, seen only in
  the timing reports (`runs/kit_eco.rst`).
- The trunk's rule of twice the width and spacing on M6 and M7 is assigned, but the router
  writes the trunk at the default width. The ECO's clock-slew stage judges on laypnr's
  extraction and moves a clock buffer toward its driver without timing the wire that the
  move lengthens; on the layouts of e9fb5aa and abf6ae4 that took `clock_trunk_s_2/A` to
  71.9 ps. On the layout of 02fddfb it moved none.
- The kit update's repair gives a resized cell that legalizing puts over 10 um from its
  place its old master back, so on the top 71 resizes of its setup and routed repairs were
  undone, and it reached 3.4 ps of setup in its own timer against the 20 ps that it aims at
  (`runs/clock_slew.rst`).
- The scan flush runs without delays, so it shows the chains' connections and not their
  hold timing, which sign-off's shift mode checks.
- Sign-off's DRC reads a sample of windows drawn at random: 44 of the slice's 216 and 615
  of the top's 3,072.
- Equivalence of the slice's layout netlist runs with the guard against pulses off, since
  its lockup latches have no partner in the synthesized netlist.
