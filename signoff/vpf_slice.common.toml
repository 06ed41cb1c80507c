# vpf_slice: settings that the frozen design and its kit update ECO share.

[[mode]]
name = "func"
sdc = ["constraints/vpf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpf_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Port budgets. Data ports have their registers beside the pins, and the slice keeps only
# what they need (234 ps for an input, 274 ps for an output). Handshakes, configuration and
# status keep 314 ps: a ready enables every register of its port, a valid or ready output
# passes the reset gate, and configuration and status reach the context table.
[[timing.port]]
name = ["hs_wr_valid", "hs_wr_ready", "hs_rd_valid", "hs_rd_ready", "ch_wr_valid", "ch_wr_ready", "ch_rd_valid", "ch_rd_ready", "cfg_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = ["ch_*", "hs_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released by the slice's own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode holds the synchronized reset inactive during shift"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_leaf_*"]
reason = "lockup latches where a scan chain passes between leaves of the clock tree, open while the clock of the leaf before them is low"
