# Cagliari-VPF

Cagliari-VPF is the vertical-parity page formatter of an eight-channel SSD controller. It
checks the CRC-32 of 4 KiB host sectors, deals their 512-byte chunks across the 16 codeword
slots of a four-plane page, adds one parity slot that holds the XOR of the other fifteen,
and rebuilds a codeword that its decoder failed from its fifteen siblings. The block
`vpf_top` runs at 1.40 GHz (714 ps) at SS on ASAP7 and holds eight copies of the hardened
partition `vpf_slice`, one per channel, each with six contexts of two 256 x 64 SRAM banks.

![Slice after global route: SRAM rows north and south, the middle band between them](runs/slice_groute.png)

The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the
design review in `doc/design_review.rst` and its status in `doc/review.rst`. The run
records are under `runs/`.

## Status

The design is not signed off. Both levels are synthesized at full size, placed and
globally routed. The slice has a clock tree, is routed with no router violation, has a
GDS, and has had one whole sign-off run: 26 checks pass, and the static IR drop (0.816%
against its 0.75% share), the port buffers and the record stand open in
`signoff/pending` (`runs/signoff_slice.rst`). The top's clock tree, routing, GDS and
sign-off run are not done yet. The RTL is not frozen.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Page with parity, back to back | 8,192 cycles | 8,192 | slice and top benches, `FIGURE page_cycles` |
| Rebuild, back to back | 8,192 cycles | 8,192 | slice and top benches, `FIGURE rebuild_cycles` |
| Write latency, host to channel | 10 cycles | 9 | top bench `test=latency`, channels 0, 7, 3, 4 |
| Read latency, channel to host | 10 cycles | 9 | top bench `test=latency`, channels 0, 7, 3, 4 |
| Placed setup slack at SS, slice | no worse than -36 ps | +47.4 ps (+16.8 after global route) | `runs/place_slice.rst`, 26331ff |
| Placed setup slack at SS, top | no worse than -36 ps | +5.7 ps (+2.1 after global route) | `runs/place_top.rst`, f3c9233 |
| SLVT share | 25% of cells | slice 7.6%, top 10.1% (placed) | same runs |
| Slice utilization | 63% | 63.6% at the floorplan, 64.5% placed | `runs/place_slice.rst` |
| Slice outline | | 174.6 x 112.1 um | `runs/place_slice.rst` |
| Top outline and aspect | 2.7 to 3.3 | 320.0 x 958.8 um, 3.00 | `runs/place_top.rst` |
| Channels between slices | 10 um | 8.9 um | `make layout-top` |
| Slice global-route overflow | 0 | 123 tracks (DR-11 open) | `runs/slice_band.rst` |
| Routing layers | slice M1-M5, top M1-M7 | as set | `make layout-slice`, `make layout-top` |
| Static IR drop | 0.75% slice + 2.25% top | slice 0.816% VDD, 0.678% VSS; top not run | `runs/signoff_slice.rst` |
| Setup and hold, routed slice, both modes | 0 ps | setup +32.2 ps SS, hold +8.5 ps FF (sign-off) | `runs/signoff_slice.rst` |
| Setup and hold, routed top | 0 ps | not run | |

## Size

Synthesis at SS gives the slice about 22,300 cells and 12 SRAMs and the top about 36,600
cells, so the whole block has about 215,000 cells and 96 SRAMs against the estimate of
330,000. `N_CTX` stays at 6: it is the only value that gives the required 12 SRAMs per
slice, and 7 would add about 1,700 cells a slice, still far from 37,000. The corrected
planned size is 22,300 cells a slice and 36,600 at the top. The design is neither padded
nor cut.

## Building

You need the tools named in `tools/README.rst` (synthesis, place and route, the
four-state simulator and the equivalence checker), Verilator, OpenROAD, Python 3 and the
ASAP7 platform under `$FLOW_HOME`, and the sign-off command `signoff`, which judges every
result. Only a `signoff run` that ends in SIGNOFF PASS signs the design off.

    make test              # the test command: benches, sign-off function checks, flow, layout checks
    make groute-slice      # one stage of one level; stages: synth, floorplan, place, groute
    make views-slice       # the slice's LEF and Liberty views for the top
    make groute-top

`build/` is a link to a folder outside the checkout. Each stage saves a database and is
redone only when the content of its inputs changes.

## Open items

- The top's clock tree and routing, GDS of both levels, the slice's hand-off views from
  its routed layout, and the whole sign-off run of both levels.
- The slice's global route still overflows by 135 tracks before detailed routing (DR-11),
  though the router then leaves no violation.
- Static IR drop (DR-13) and the late kit update (DR-14).
- Coverage and mutants run in CI at both levels: each level's benches catch 29 of 30
  mutants and 20 of 20 in control logic; line and branch coverage is 99.7% and 99.2% at the slice
  and 99.8% and 99.5% at the top.
