# Runs

One row for each run that decided something. Layout figures are at SS with scan flip-flops,
clock gates, 5% OCV and 21 ps of setup uncertainty, on an ideal clock until the clock-tree stage. Hold and
routed figures come from the slice's clock-tree and route stages, timed by the flow's own
timer, and the last row from sign-off's own run. The records below give the reports' lines, the cause and the fix.

| Run | Commit | Level | Stage reached | WNS (ps) | TNS (ps) | Hold | GR overflow (tracks) | DRC | Core (um) | Utilization |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| [band16](slice_band.rst) | b94253f | slice | global route | +17.4 | 0 | not run | 27,975 | not run | 187.7 x 99.9 | 67.7% |
| [band22](slice_band.rst) | b94253f | slice | global route | +4.3 | 0 | not run | 2,780 | not run | 176.7 x 106.1 | 67.5% |
| [band25](slice_band.rst) | b94253f | slice | global route | +37.0 | 0 | not run | 494 | not run | 179.4 x 109.1 | 64.6% |
| [place_slice](place_slice.rst) | 26331ff | slice | global route | +47.4 placed, +16.8 routed | 0 | not run | 123 | not run | 174.6 x 112.1 | 64.5% |
| [place_top](place_top.rst) | f3c9233 | top | global route | +5.7 placed, +2.1 routed | 0 | not run | 5 | not run | 320.0 x 958.8 | 54.1% |
| [route_slice](route_slice.rst) | 65b5061 | slice | detailed route | +30.1 SS | 0 | +27.5 SS, +9.3 FF | 135 | 0 (router) | 174.6 x 112.1 | 65.7% |
| [route_top_trial](route_top_trial.rst) | 627d443 (trial copy) | top | detailed route | +2.6 SS | 0 | +28.7 SS, +10.4 FF | 15 | 6 (router) | 320.0 x 958.8 | |
| [signoff_slice](signoff_slice.rst) | 627d443 | slice | GDS, whole sign-off | +32.2 SS | 0 | +8.5 FF | 135 | 0 | 174.6 x 112.1 | 65.7% |
| [route_top](route_top.rst) | b2c451f | top | GDS | -2.8 routed, +0.6 after the ECO | 0 | +25.7 SS, +9.9 FF | 37 | 0 (router) | 320.0 x 958.8 | 54.3% |
| [route_top](route_top.rst), final | a18acac | top | GDS | -2.0 routed, +0.1 after the ECO | 0 | +25.2 SS, +10.7 FF | 45 | 0 (router) | 320.0 x 958.8 | 54.4% |
| [sram_clock](sram_clock.rst) | before 8f6dc0c | slice | GDS, whole sign-off: equiv, rtl, power, ir failed | see record | | | | | | |
| [ir_slice](ir_slice.rst) | 8f6dc0c | slice | power and ir, three grids | see record | | | | | | |
| [signoff_slice_2](signoff_slice_2.rst) | a18acac | slice | GDS, whole sign-off, PASS | +13.9 SS | 0 | +11.2 FF | 177 | 0 | 174.6 x 112.1 | 65.7% |
| [signoff_top](signoff_top.rst), first | b2c451f | top | GDS, whole sign-off, stopped | timing did not finish | | | | not run | 320.0 x 958.8 | 54.3% |
| [signoff_top](signoff_top.rst), second | a18acac | top | GDS, whole sign-off | -3.7 SS (sign-off) | -25.6 | met | 45 | 6,746 (M6.W.2, V7.M7.EN.1) | 320.0 x 958.8 | 54.4% |
| [checks](checks.rst) | a18acac | both | own checks | | | | | | | |
| [slice_boundary](slice_boundary.rst) | c115783 | slice | detailed route, pin nets | +6.0 SS (flow) | 0 | +10.6 FF | | 0 (router) | 174.9 x 112.1 | 66.1% |
| [signoff_slice_3](signoff_slice_3.rst) | 824ab61 | slice | GDS, whole sign-off, PASS | +2.6 SS | 0 | +4.7 FF | | 0 | 174.9 x 112.1 | 66.0% |
| [top_clock](top_clock.rst) | a8726af | top with slices | flat clock arrivals | | | | | | | |
| [flat_timing](flat_timing.rst) | a8726af | top with slices | flat timing | +5.4 SS | | +2.5 FF | | | | |
| [flat_timing](flat_timing.rst) | 824ab61 | top with slices | flat timing | -6.8 SS (2 ends) | | +9.5 FF | | | | |
| [signoff_top_3](signoff_top_3.rst) | 824ab61 | top | GDS, whole sign-off | -7.7 SS (sign-off) | | +10.5 FF | | see record | 319.8 x 958.8 | 54.4% |
| [kit_eco](kit_eco.rst) | a8726af | both | kit update ECO, slice sign-off | slice -11.8 SS (sign-off), top -38.4 SS (flow) | | +8.1 FF (flow) | | 0 (router) | unchanged | slice 70.7% |
| [signoff_slice_4](signoff_slice_4.rst) | 6a0e55e (clean clone) | slice | GDS, whole sign-off, PASS | +5.6 SS | 0 | +1.1 FF | | 0 | 174.8 x 112.05 | 66.38% |
| [signoff_top_4](signoff_top_4.rst) | 6a0e55e (clean clone) | top | GDS, whole sign-off, PASS | +8.9 SS | 0 | +10.1 FF | | 0 | 319.68 x 958.77 | 54.46% |
| [flat_timing](flat_timing.rst) | 6a0e55e (clean clone) | top with slices | flat timing, met | +8.7 SS | | +9.9 FF | | | | |
| [top_clock](top_clock.rst) | 6a0e55e (clean clone) | top with slices | flat clock arrivals | worst pair 34.0 SS (slice 4), 21.3 FF | | | | | | |
| [kit_eco](kit_eco.rst), fourth | 9c8d3b8 on the layouts of 6a0e55e | both | kit update ECO, sign-off | slice +7.8 SS, top +10.3 SS (sign-off) | | slice +3.2 FF, top +10.3 FF | | 0 | unchanged | slice 70.7%, top 54.7% |
| [handoff](handoff.rst) | d30a9df (clean clone) | both | make kit handoff, four folders | | | | | | | |
| [release_1_0](release_1_0.rst) | 401b804 (clean clone) | both, pre- and post-ECO | make signoff with the ECO, release bars; every level PASS (ECO top 31 under the bars) | +10.3 SS (ECO top) | 0 | +10.3 FF (ECO top) | | 0 | 319.68 x 958.77 | 54.74% (ECO top) |
| [top_clock](top_clock.rst), trunk | 6906dc4 | top with slices | trunk of BUFx24 at 120 um, flat clocks pass (20.9 / 23.1 ps) | +4.6 SS (sign-off), flat +2.2 | 0 | +6.4 FF | | | | |
| [top_clock](top_clock.rst), trunk | f6f0219 | top with slices | trunk at 125 um: clock slew 100.6 ps at the branch point, flat setup -0.6 SS | +5.0 SS (sign-off), flat -0.6 | | +7.7 FF | | | | |
| [top_clock](top_clock.rst), trunk | 04b55c2 | top with slices | trunk at 120 um, own host and APB runs, tree builder at 55 ps; flat clocks pass before and after the ECO | +2.3 SS (sign-off), flat -1.3 | | +8.3 FF | | | | |
| [hold_scan](hold_scan.rst) | 04b55c2 | slice | whole sign-off PASS, 28 checks; 732 hold buffers against 2,781, 610 lockup latches | +5.7 SS | 0 | +5.6 FF | | 0 | 175.34 x 112.05 | 63.57% |
| [kit_eco](kit_eco.rst), fifth | 04b55c2 | both | kit update ECO with HB cells as chains of BUFx2, sign-off slack | slice +2.9 SS (whole run, PASS), top +2.8 SS | | slice +8.5 FF, top +4.6 FF | | | unchanged | |
| [ir_top](ir_top.rst) | 04b55c2 | top | power and IR drop, feed points on the full bump array | | | | | | | |
| [top_clock](top_clock.rst), gated trees | eafb42f (trials), 2f44d9f | top with slices | buffers below the clock gates at most 60 um apart: clock-path slew 54.2 ps at SS (75.5 before); flat clocks pass (21.8 / 19.7 ps) | +5.2 SS (sign-off), flat -1.9 | 0 | +6.6 FF | | 0 | 319.79 x 958.77 | 54.63% |
| [kit_eco](kit_eco.rst), seventh | 2f44d9f | both | kit update ECO, repairs with unchanged cells locked, frozen places pass | slice +3.4 SS, top +14.0 SS (sign-off) | 0 | slice +7.7 FF, top +6.8 FF | | 0 | unchanged | slice 70.49%, top 54.99% |
| [signoff_1_1](signoff_1_1.rst) | 2f44d9f (slice 04b55c2, same layout) | both, pre- and post-ECO | whole sign-off with --record, one at a time: PASS 28, 29, 29, 30 | +5.2 SS (top) | 0 | +5.6 FF (slice) | | 0 | | |
| [handoff](handoff.rst) | 2f44d9f | both | hand-off folders timed alone by plain sta: 78 of 96 figures within 1 ps, 18 shift-mode hold up to 4.6 ps off | | | | | | | |
| [top_sector_count](top_sector_count.rst) | 1e54ece (top ECO 0c861ea) | top, pre- and post-ECO | top laid out again for the per-channel beat count; whole sign-off PASS 29 and 30; ECO moves one trunk buffer for its clock slew (73.4 to 69.5 ps worst pin) | +2.0 SS (sign-off), flat -6.2 | 0 | +2.4 FF | 7 (groute), 73 (route stage) | 0 | 319.79 x 958.77 | 54.67% |
| [flat_budgets](flat_budgets.rst) | e9fb5aa (top ECO abf6ae4) | top, pre- and post-ECO | ECO stages time the inputs as flat timing counts them, kit ECO swaps port buffers' flavour; whole sign-off PASS 29 and 30; flat timing met before and after the ECO | +7.7 SS (sign-off), flat +2.8; after the ECO +8.7, flat +2.1 | 0 | +2.4 FF | 7 (groute) | 0 | 319.79 x 958.77 | 54.67% |
| [clock_slew](clock_slew.rst) | d6791b8 on the layouts of e9fb5aa and abf6ae4 | top, before and after the ECO | clock-path slew on openroad's extraction: top 72.3 ps SS (2 pins over 71), ECO top 78.1 ps (4 over); slices 57.0 / 59.1 ps | | | | | | | |
| [clock_slew](clock_slew.rst), fix | 02fddfb | top, pre- and post-ECO | top laid out again: own buffers for the trunk's branches, host and APB runs at 80 um, local trees at 60 um; kit ECO undoes resizes displaced over 10 um; clock-path slew 60.5 / 62.2 ps (0 over); whole sign-off PASS 29 and 30; flat timing met before the ECO, -3.5 ps at one host input after it | +6.4 SS (sign-off), flat +4.8; after the ECO +7.9, flat -3.5 | 0 | +5.7 FF | | 0 | 319.79 x 958.77 | 54.64% |

The layouts named by commit 824ab61 ran on that commit's tree with three flow changes that
were committed afterwards in 0c08446 (the top's reset synchronizer fenced with the host
port registers, a comment in the slice's settings and the ECO repair's setup margin), so
0c08446 rebuilds them.

Pictures: `slice_groute.png` and `slice_congestion.png` (the slice after global route and
its congested cells over the SRAM outlines), `top_groute.png` and `top_congestion.png`, and
the final layouts of commit 1e54ece, `slice_final.png` and `top_final.png`
(rails and the M8 and M9 mesh left out), drawn by `make pictures-final`.
