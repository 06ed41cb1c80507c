# vpf_slice: one channel slice, hardened once and placed eight times in vpf_top.
# Limits from the requirements (Requirements, items 2 to 4). Port budgets of the
# partition follow the top's timing and are set in signoff/vpf_slice.toml.
kind = "block"
kit = "asap7"
cells = 74000                  # ceiling: twice the estimate of 37,000 cells per slice

[[corner]]
name = "SS"                    # 0.63 V, 100 C: setup
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"                    # hold is also checked here
role = "fast"

[limits]
ir_drop_pct = 0.75             # the slice's share of the 3% per rail; the top has 2.25

[routing]
top_layer = "M5"               # slices route on M1 to M5
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 3.0 }   # each SRAM counted at 3 mW

# Core clock, functional mode: 1.40 GHz.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

# Scan shift at 100 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Throughput, from the bench's FIGURE lines (worst run).
[[goal]]
figure = "bench_max_page_cycles"
max = 8192

[[goal]]
figure = "bench_max_rebuild_cycles"
max = 8192

# Outline at the required 63% utilization, from the frozen RTL's placed content at the
# floorplan (12,436 um2 of cells with scan, taps and SRAMs): 19,740 um2, with about 2% either way
# for synthesis. The ECO keeps this outline.
[[goal]]
figure = "die_area_um2"
min = 19100
max = 20150
