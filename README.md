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

The design is not signed off. The slice passes a whole sign-off run (SIGNOFF PASS,
`runs/signoff_slice_3.rst`). The top's whole run misses setup at SS by 7.7 ps on four
inputs (`ch_wr_ready` into slice 1, host write inputs) and by 5.3 ps on three slice scan
outputs bounded by one period in the functional mode, and its check of levels fails because
no slice run had judged the slice GDS that it read; its DRC, drop, clocks, crossings and
equivalence pass (`runs/signoff_top_3.rst`). Flat timing of the top with its slices misses setup at SS by
6.8 ps on two paths and is met elsewhere in both modes at both corners
(`runs/flat_timing.rst`); the slices' registers lie up to 58.6 ps from the top's registers
that they talk to, over the 30 ps that the budgets assume (`runs/top_clock.rst`). The late
kit update is applied by ECO at both levels with no banned cell left; its layouts miss
setup (`runs/kit_eco.rst`). What is open stands in `signoff/pending` and under Open items
below. The figures come from the layouts of commit 824ab61 unless a row names another.

The RTL is frozen at commit 8142541. A later RTL change needs a reason from a report, a
review or a failing test, named in its commit message.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Page with parity, back to back | 8,192 cycles | 8,192 | slice and top benches, `FIGURE page_cycles` |
| Rebuild, back to back | 8,192 cycles | 8,192 | slice and top benches, `FIGURE rebuild_cycles` |
| Write latency, host to channel | 10 cycles | 9 | top bench `test=latency`, channels 0, 7, 3, 4 |
| Read latency, channel to host | 10 cycles | 9 | top bench `test=latency`, channels 0, 7, 3, 4 |
| Setup and hold, slice, both modes, SS and FF | 0 ps | setup +2.6 ps, hold +4.7 ps | `runs/signoff_slice_3.rst` |
| Setup and hold, top, both modes, SS and FF | 0 ps | setup -7.7 ps at SS (4 inputs, 3 scan outputs): open; hold +10.5 ps at FF | `runs/signoff_top_3.rst` |
| Setup and hold, flat, top with its slices | 0 ps | setup -6.8 ps at SS (2 ends): open; hold +9.5 ps at FF (+5.4 ps and +2.5 ps in commit a8726af) | `runs/flat_timing.rst` |
| Uncertainty | setup 21 ps (APB 300), hold 8 ps | as set in every SDC, checked by sign-off | sign-off `sdc` |
| Port budgets | host 357 ps, channel 286 ps, APB 4.5 ns | as set in the top's SDC, checked by sign-off | sign-off `sdc`, `slack` |
| SLVT share | 25% of cells | slice 13.1%, top 10.6%, whole block 12.7% (commit a8726af) | `make measure-slice`, `make measure-top` |
| Slice outline at 63% utilization | 19,100 to 20,150 um2 | 174.9 x 112.1 um, 19,598 um2; 63.56% at the floorplan, 66.0% final | sign-off `goals`, `make measure-slice` |
| Top outline and aspect | at most 312,000 um2, about 3:1 | 319.8 x 958.8 um, 306,604 um2, 3.00 | sign-off `goals` |
| Channels between slices | 10 um | 8.91 um | `make measure-top` |
| Routing layers | slice M1-M5, top M1-M7 | signals from M2; none above | sign-off `routing` |
| Static IR drop, slice + top | 3% per rail | VDD 0.40% + 0.42% = 0.82%, VSS 0.40% + 0.52% = 0.92% (slice 0.75%, top 2.25%) | `runs/signoff_slice_3.rst`, `runs/signoff_top_3.rst` |
| Skew of the whole block (registers across a slice boundary) | 30 ps (own bound, from the slices' 30 ps of output hold) | 58.6 ps at SS, 40.4 ps at FF: open | `runs/top_clock.rst` |
| Scan chains flushed | every chain shifts | slice 8 of 8, top 70 of 70 | `make scan-slice`, `make scan-top` |
| Coverage, lines and branches | 90% | slice 99.6% / 99.1%, top 100% / 99.7% | sign-off `coverage` |
| Banned cells after the kit update | 0 | 0 at both levels | `runs/kit_eco.rst` |

The static drop is shared out as 0.75% to the slice and 2.25% to the top. The slice's check
is fed where the top's M8 straps cross its M5 straps, the top's on the M9 straps under each
bump pad (DR-13).

## Size

Synthesis at SS gives the slice 23,008 cells and 12 SRAMs and the top 36,229 cells, so the
whole block has about 220,000 cells and 96 SRAMs against the estimate of 330,000. `N_CTX`
stays at 6: it is the only value that gives the required 12 SRAMs per slice, and 7 would
add about 1,700 cells a slice, still far from 37,000. The corrected planned size is 23,000
cells a slice and 36,200 at the top. The design is neither padded nor cut. After layout the
slice has 28,832 cells and the top 53,692, without fill, taps and decaps.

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
    make signoff           # both levels to GDS, sign-off at each, and the project's own checks
    make kit               # the late kit update, written from the installed kit into build/kit
    make kit-eco-slice kit-eco-views-slice kit-eco-top   # the update applied by ECO to both levels

`make signoff` runs `signoff run` at each level with `--record` (slice first), then
`measure-*` (utilization, SLVT share, channels, aspect, banned cells, clock skew and
insertion, clock-path slew), `scan-*` (a flush of every chain in the final netlist),
`pins-*` (one gate beside each slice pin, and each level's pins against its committed pin
order), `flat-timing` and `flat-clocks`, and each check's selftest. The kit update's
layouts have their own sign-off configurations, `signoff/vpf_slice_eco.toml` and
`signoff/vpf_top_eco.toml`, with the same limits, the kit's extraction rules and a
`[frozen]` table. `build/` is a link to a folder outside the checkout. Each stage saves a
database and is redone only when the content of its inputs changes; with the thread count
pinned (`THREADS`, 8 by default) a rebuild repeats exactly.

## Open items

- The top misses setup at SS by 7.7 ps on four inputs (`ch_wr_ready[1]` into slice 1, host
  write inputs into `u_host_wr`) and by 5.3 ps on three slice scan outputs, bounded by one
  period in the functional mode. The port registers are clocked before the mean arrival
  that the port budgets count from, and each input carries a hold buffer for its minimum
  delay of 0 ps. The flow's timer read -4.5 ps with a setup margin of 10 ps that its
  repair did not reach. The layout of commit a8726af missed by 4.3 ps on the top's own
  run and met flat timing, but its M8 straps stood 0.57 um apart, which the kit's deck
  forbids for long straps (M8.S.8).
- Flat timing misses setup at SS by 6.8 ps on slice 7's status stage up the south spine
  and by 0.9 ps on `ch_wr_ready[1]` (`runs/flat_timing.rst`).
- The slices' registers lie up to 58.6 ps (SS) and 40.4 ps (FF) from the top's registers
  that they talk to, over 30 ps (`make flat-clocks`, `runs/top_clock.rst`). The balance
  moves a slice only earlier, and the slices now come early.
- The top's tree is the tree builder's, of fifteen levels and about 590 ps at SS, not the
  trunk down the spine that the plan first drew (`doc/plan.rst`, Floorplan).
- After the kit update the slice misses setup at SS by 11.8 ps on 11 inputs into their port
  registers, and the top by the figures of `runs/kit_eco.rst`, after three ECO runs. The hold
  buffers that the update bans cost less setup than the allowed buffers that replace them.
- `cfg_wr_ctx` moved while a page's last word still waits on `ch_wr_ready` deadlocks the
  slice: a probe for the surviving mutant found it (DR-5 in `doc/review.rst`). The RTL is
  frozen and not changed here. The mutant itself is proved harmless at the engine under the
  pair rule (`tests/formal`), which leaves this case out; the mutants figure stays 29 of 30.
- The scan flush runs without delays, so it shows the chains' connections and not their
  hold timing, which sign-off's shift mode checks.
- Sign-off's DRC reads 44 of the top's and the slice's windows, drawn at random.
