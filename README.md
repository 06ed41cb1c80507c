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

The design is not signed off. Both levels are routed and have a GDS. The slice passes a
whole sign-off run (SIGNOFF PASS, `runs/signoff_slice_2.rst`). The top's whole run of
commit a18acac fails drc and slack, with crossings open (26 checks pass,
`runs/signoff_top.rst`); flat timing misses too (`runs/flat_timing.rst`). The project's own
checks pass (`runs/checks.rst`). What is still open stands in `signoff/pending` and under
Open items below.

The RTL is frozen at commit 8142541. A later RTL change needs a reason from a report, a
review or a failing test, named in its commit message.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Page with parity, back to back | 8,192 cycles | 8,192 | slice and top benches, `FIGURE page_cycles` |
| Rebuild, back to back | 8,192 cycles | 8,192 | slice and top benches, `FIGURE rebuild_cycles` |
| Write latency, host to channel | 10 cycles | 9 | top bench `test=latency`, channels 0, 7, 3, 4 |
| Read latency, channel to host | 10 cycles | 9 | top bench `test=latency`, channels 0, 7, 3, 4 |
| Setup and hold, slice, both modes, SS and FF | 0 ps | setup +13.9 ps, hold +11.2 ps | `runs/signoff_slice_2.rst` |
| Setup and hold, top, both modes, SS and FF | 0 ps | setup -3.7 ps at SS (13 host inputs): open; hold met | `runs/signoff_top.rst` |
| Setup and hold, flat, top with its slices | 0 ps | setup -320.8 ps at SS (1,636 ends), hold -4.0 ps at FF (8 ends): open | `runs/flat_timing.rst` |
| Uncertainty | setup 21 ps (APB 300), hold 8 ps | as set in every SDC, checked by sign-off | sign-off `sdc` |
| Port budgets | host 357 ps, channel 286 ps, APB 4.5 ns | as set in the top's SDC, checked by sign-off; the slice's channel ports 320 ps, west ports 250 ps | sign-off `sdc`, `slack` |
| SLVT share | 25% of cells | slice 5.2%, top 10.2%, whole block 6.2% | `runs/checks.rst` |
| Slice utilization | 63% | 63.55% at the floorplan, 65.75% final | `runs/checks.rst` |
| Top outline and aspect | about 3:1 | 320.0 x 958.8 um, 3.00 | `runs/checks.rst` |
| Channels between slices | 10 um | 8.91 um | `runs/checks.rst` |
| Routing layers | slice M1-M5, top M1-M7 | as set; no signal above | sign-off `routing` |
| Static IR drop, slice + top | 3% per rail | VDD 0.27% + 2.22% = 2.49%, VSS 0.27% + 1.42% = 1.69% | `runs/ir_slice.rst`, `runs/signoff_top.rst` |
| Clock skew at the registers | (own bound: 10% of the period) | slice 22.6 ps, top 56.8 ps at SS | `runs/checks.rst` |
| Scan chains flushed | every chain shifts | slice 8 of 8, top 70 of 70 | `runs/checks.rst` |
| Coverage, lines and branches | 90% | slice 99.6% / 99.1%, top 100% / 99.7% | sign-off `coverage` |

The static drop is shared out as 0.75% to the slice and 2.25% to the top. The slice's check
is fed where the top's M8 straps cross its M5 straps, the top's on the M9 straps under each
bump pad (DR-13).

## Size

Synthesis at SS gives the slice 22,300 cells and 12 SRAMs and the top 36,500 cells, so the
whole block has about 215,000 cells and 96 SRAMs against the estimate of 330,000. `N_CTX`
stays at 6: it is the only value that gives the required 12 SRAMs per slice, and 7 would
add about 1,700 cells a slice, still far from 37,000. The corrected planned size is 22,300
cells a slice and 36,500 at the top. The design is neither padded nor cut. After layout the
slice has 27,415 cells and the top 59,072, without fill, taps and decaps.

## Building

You need the tools named in `tools/README.rst` (synthesis, place and route, the
four-state simulator and the equivalence checker), Verilator, OpenROAD, Python 3 with the
KLayout module, the ASAP7 platform under `$FLOW_HOME`, and the sign-off command `signoff`,
which judges every result. Only a `signoff run` that ends in SIGNOFF PASS signs the design
off.

    make test              # the test command: benches, sign-off function checks, flow, layout checks
    make gds-slice         # one level to GDS; stages synth, floorplan, place, groute, clock, route, eco, final
    make views-slice       # the slice's LEF, and Liberty and SPEF a corner, for the top
    make gds-top
    make signoff           # both levels to GDS, sign-off at each, and the project's own checks

`make signoff` runs `signoff run` at each level with `--record` (slice first), then
`measure-*` (utilization, SLVT share, channels, aspect, banned cells, clock skew and
insertion, clock-path slew), `scan-*` (a flush of every chain in the final netlist) and
`flat-timing`, and each check's selftest. `build/` is a link to a folder outside the
checkout. Each stage saves a database and is redone only when the content of its inputs
changes; with the thread count pinned (`THREADS`, 8 by default) a rebuild repeats exactly.

## Open items

- Flat timing of the top with its slices misses setup at SS by up to 320.8 ps on the
  channel inputs into the slices and 124.1 ps on the slices' outputs into the leaves, and
  hold at FF by 4.0 ps on 8 host read outputs (`runs/flat_timing.rst`). The slices' views
  hide the wire behind each pin, and the slices' registers come 62 ps after the top's at
  SS. The next layout needs a buffer beside each slice pin, the east port registers
  fenced beside the `ch_*` pins, and a top tree balanced to the slices' flat arrival.
- The top's GDS breaks two rules at the power via stacks from M5 to M8 (5,820 markers
  of M6.W.2 and 926 of V7.M7.EN.1): pdngen's M6 and M7 pads take the M8 strap's width.
  Both stand in `signoff/pending` (`runs/signoff_top.rst`).
- The top's reset check stops at each slice's `rst_n` pin and cannot see the slice's own
  reset synchronizer; it stands in `signoff/pending` as a fault of the check, and the
  slice's own run, whose crossings pass, stands in for it.
- The top misses setup at SS by 3.7 ps on 13 host write inputs, each behind hold buffers
  that the ECO kept (the flow's own timer read +0.1 ps); it stands in `signoff/pending`.
  The ECO needs a setup margin over the flow's timer. The top's VDD drop, 2.22% against
  2.25%, has little margin.
- The late kit update (DR-14) has not been applied: the slice has 15,872 cells that it
  bans and the top 26,102, counted by `make measure-slice` and `make measure-top`.
- One slice mutant survives, argued unreachable from the pair rule but not proved
  (`runs/signoff_slice_2.rst`).
- The scan flush runs without delays, so it shows the chains' connections and not their
  hold timing, which sign-off's shift mode checks.
