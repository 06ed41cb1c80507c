# vpf_top: the block, with eight vpf_slice partitions.
# Limits from the requirements (Requirements, items 2 to 4).
kind = "block"
kit = "asap7"
cells = 60000                  # ceiling: twice the estimate of 30,000 cells at the top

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
ir_drop_pct = 2.25             # the top's share of the 3% per rail; each slice has 0.75

[routing]
top_layer = "M7"               # the top routes on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

# Core clock, functional mode: 1.40 GHz.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

# APB clock, functional mode: 100 MHz, asynchronous to clk.
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift at 100 MHz on both clocks.
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Host ports, middle of the west edge; the buffer manager is across the die.
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Channel ports, east edge; the LDPC codecs abut.
[[timing.port]]
name = ["ch_*"]
modes = ["func"]
input_ns = [0.0, 0.286]
output_ns = [0.0, 0.286]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# APB4 and its interrupt, north edge, on pclk.
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Scan shift: every timed port gets a quarter of the 10 ns shift period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Every other port (clocks, resets, test controls), in every mode.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Throughput and latency, from the bench's FIGURE lines (worst run).
[[goal]]
figure = "bench_max_page_cycles"
max = 8192

[[goal]]
figure = "bench_max_rebuild_cycles"
max = 8192

[[goal]]
figure = "bench_max_wr_latency_cycles"
max = 10

[[goal]]
figure = "bench_max_rd_latency_cycles"
max = 10

# Outline about three times taller than wide.
[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 2.7
max = 3.3

# Outline given by the slice column at 63% utilization, channels of at most 10 um and the
# 3:1 aspect: 958.8 x 320.0 um (306,758 um2) with the frozen RTL; about 2% for the slices'
# synthesis.
[[goal]]
figure = "die_area_um2"
max = 312000
