# vpf_slice: the channel partition, hardened once and placed eight times in vpf_top.
include = ["signoff/vpf_slice.limits.toml", "signoff/vpf_slice.feed.toml"]
design = "designs/vpf_slice.json"

[files]
synth = "build/vpf_slice/synth/vpf_slice.v"
def = "build/vpf_slice/final/vpf_slice.def"
gds = "build/vpf_slice/final/vpf_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/vpf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpf_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Port budgets from the top's timing. The top gives the codecs 286 ps at its east pins; its port
# buffers and the 4 um strip take about 34 ps, so the slice's ch_* pins see 320 ps outside.
[[timing.port]]
name = ["ch_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# The leaves and the pipelined configuration and status registers sit beside the west edge.
[[timing.port]]
name = ["hs_*", "cfg_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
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
