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
budgets assume (`runs/top_clock.rst`). Flat timing of the top with its slices is met in
both modes at both corners, before and after the ECO, and no banned cell is left. What is
open stands in `signoff/pending` and under Open items below. The four final layouts are the
same files as those of commit 6a0e55e's clean clone and of the fourth ECO run, whose
records give the figures below unless a row names another run.

The RTL was frozen at commit 8142541 and changed once since, in commit 291e872: a rebuild's
open now waits while the write bus holds a word of its context, because the slice bench's
`test=cfg_change` deadlocked when `cfg_wr_ctx` moved while a page's last word waited on
`ch_wr_ready` (DR-5 in `doc/review.rst`). A later RTL change needs a reason from a report, a
review or a failing test, named in its commit message.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Page with parity, back to back | 8,192 cycles | 8,192 | slice and top benches, `FIGURE page_cycles` |
| Rebuild, back to back | 8,192 cycles | 8,192 | slice and top benches, `FIGURE rebuild_cycles` |
| Write latency, host to channel | 10 cycles | 9 | top bench `test=latency`, channels 0, 7, 3, 4 |
| Read latency, channel to host | 10 cycles | 9 | top bench `test=latency`, channels 0, 7, 3, 4 |
| Setup and hold, slice, both modes, SS and FF | 0 ps | setup +5.6 ps, hold +1.1 ps | `runs/signoff_slice_4.rst` |
| Setup and hold, top, both modes, SS and FF | 0 ps | setup +8.9 ps, hold +10.1 ps | `runs/signoff_top_4.rst` |
| Setup and hold, flat, top with its slices | 0 ps | setup +8.7 ps at SS, hold +9.9 ps at FF, both modes | `runs/flat_timing.rst` |
| Setup and hold after the kit update | 0 ps | slice +7.8 ps / +3.2 ps; top +10.3 ps / +10.3 ps; flat +6.3 ps / +10.2 ps | `runs/kit_eco.rst` |
| Uncertainty | setup 21 ps (APB 300), hold 8 ps | as set in every SDC, checked by sign-off | sign-off `sdc` |
| Port budgets | host 357 ps, channel 286 ps, APB 4.5 ns | as set in the top's SDC, checked by sign-off | sign-off `sdc`, `slack` |
| SLVT share | 25% of cells | slice 14.4%, top 12.8%, whole block 14.1% | `make measure-slice`, `make measure-top` |
| Slice outline at 63% utilization | 19,100 to 20,150 um2 | 174.8 x 112.05 um, 19,586 um2; 63.56% at the floorplan, 66.38% final | sign-off `goals`, `make measure-slice` |
| Top outline and aspect | at most 312,000 um2, about 3:1 | 319.68 x 958.77 um, 306,500 um2, 3.00 | sign-off `goals`, `make measure-top` |
| Channels between slices | 10 um | 8.91 um | `make measure-top` |
| Routing layers | slice M1-M5, top M1-M7 | signals from M2; none above | sign-off `routing` |
| Static IR drop, slice + top | 3% per rail | VDD 0.26% + 2.21% = 2.47%, VSS 0.43% + 2.10% = 2.53% (slice 0.75%, top 2.25%) | `runs/signoff_slice_4.rst`, `runs/signoff_top_4.rst` |
| Registers across a slice's pins | 30 ps (own bound, from the slices' 30 ps of output hold; the requirements' skew limit is 10% of the period, 71 ps) | 34.0 ps at SS (slice 4): open against the own bound; 21.3 ps at FF | `runs/top_clock.rst` |
| Clock-path slew, every pin of each clock's network, SS and FF, both modes | 71 ps (own limit, in every SDC: 10% of `clk`'s period, kept for `pclk` and the shift mode) | release layouts at SS: slice 56.2 ps; top 76.2 ps, 59 pins over, 82.3 ps after the ECO; rebuilt with the limits at commit 7c0f9e8: slice 60.4 ps, top `clk` 62.0 ps, `pclk` 40.7 ps | `make measure-slice`, `make measure-top`, `make measure-eco-top`, `runs/checks.rst` |
| Scan chains flushed | every chain shifts | slice 8 of 8, top 70 of 70 | `make scan-slice`, `make scan-top` |
| Coverage, lines and branches | 90% | slice 100% / 99.55%, top 100% / 99.72% | sign-off `coverage` |
| Sign-off, each level before and after the ECO | SIGNOFF PASS | each level passed `signoff run` (slice 29 checks, top 30, slice after the ECO 30, top after the ECO 31), but not in one release run: the top was run again after a full disk, and the ECO top was compared with its own fresh record | `runs/release_1_0.rst` |
| Banned cells after the kit update | 0 | 0 at both levels; SLVT 13.6% over the whole block | `make measure-eco-slice`, `make measure-eco-top` |
| Hand-off views, both levels, before and after the ECO | GDS, LEF, Liberty and SPEF at SS/TT/FF, netlist, SDCs, pin order | 4 folders of 12 files with manifests, from a clean clone | `make handoff`, `runs/handoff.rst` |

The static drop is shared out as 0.75% to the slice and 2.25% to the top. The slice's check
is fed where the top's M8 straps cross its M5 straps, the top's on the M9 straps under each
bump pad (DR-13).

## Size

Synthesis at SS gives the slice 23,008 cells and 12 SRAMs and the top 36,229 cells, so the
whole block has about 220,000 cells and 96 SRAMs against the estimate of 330,000. `N_CTX`
stays at 6: it is the only value that gives the required 12 SRAMs per slice, and 7 would
add about 1,700 cells a slice, still far from 37,000. The corrected planned size is 23,000
cells a slice and 36,200 at the top. The design is neither padded nor cut. After layout the
slice has 29,005 cells and the top 56,207, without fill, taps and decaps.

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
insertion, clock-path slew against each SDC's limit), `scan-*` (a flush of every chain in the final netlist),
`pins-*` (one gate beside each slice pin, and each level's pins against its committed pin
order), `flat-timing` and `flat-clocks`, then the kit update's steps (`make signoff-eco`),
and each check's selftest. The kit update's layouts have their own sign-off
configurations, `signoff/vpf_slice_eco.toml` and `signoff/vpf_top_eco.toml`, with the same
limits, the kit's extraction rules and a `[frozen]` table; `measure-eco-*` must count no
banned cell and measures the clocks on the kit's extraction rules, and `flat-eco-timing` and `flat-eco-clocks` time the ECO layouts flat.
`make signoff SIGNOFF_FLAGS=--release` applies the release bars at each level instead of
recording; they compare the figures with `runs/signoff.csv`, so a configuration without a
record yet is given `SIGNOFF_FLAGS_NAME=--record` (NAME as `vpf_top_eco`). `make handoff` writes each level's views into
`build/handoff/LEVEL/pre_eco` and `post_eco` with a manifest (`doc/integration.rst`). `build/` is a link to a folder outside the checkout. Each stage saves a
database and is redone only when the content of its inputs changes; with the thread count
pinned (`THREADS`, 8 by default) a rebuild repeats exactly.

## Open items

- `make flat-clocks` fails: registers on either side of slice 4's pins stand up to
  34.0 ps apart at SS (the collector's status stage against the slice's
  `sts_clearing`), over the 30 ps bound; at FF the worst pair is 21.3 ps. Each
  slice's clock is set by delay buffers and buffer flavours within 25 ps of its worst pair
  on the flow's extraction, which read about 7 ps short of flat timing here; the top's
  registers across slice 4's pins spread too wide for any setting of that slice's clock to
  keep every pair within 30 ps (`runs/top_clock.rst`).
- The top's tree is the tree builder's, built for skew alone, not the trunk down the spine
  that the plan first drew and that the closure asked for; the plan says what a trunk would
  gain (`doc/plan.rst`, Floorplan).
- The top's static drop is 2.21% on VDD and 2.10% on VSS against its share of 2.25%:
  within the limit, but not the 10% margin (2.02%) that the kit update's larger cells were
  to have. The earlier figure of 0.42% came from a run that counted the slices at 0 mW
  (`runs/signoff_top_4.rst`).
- After the kit update the top's drop is 2.24% on VDD against its 2.25% share, and the
  registers across slice 4's pins stand 36.9 ps apart at SS (`runs/kit_eco.rst`,
  `runs/release_1_0.rst`).
- The release layouts were built before the SDCs limited transitions. Their top's clock
  tree reads 76.2 ps at SS against the 71 ps clock-path limit (82.3 ps after the ECO), on
  56 clock gates of the rotation table and three leaf buffers; both levels rebuilt with the
  limits meet it (slice 60.4 ps, top 62.0 ps) but have not been signed off
  (`runs/checks.rst`).
- The scan flush runs without delays, so it shows the chains' connections and not their
  hold timing, which sign-off's shift mode checks.
- Sign-off's DRC reads a sample of windows drawn at random: 44 of the slice's 216 and 615
  of the top's 3,072.
- Hold at FF is met by 1.1 ps in the slice before the ECO, on an input into its port
  register whose outside minimum of 0 ps is the slice's own assumption.
