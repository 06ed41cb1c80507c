# vpf_top: the block, with eight vpf_slice partitions.
include = ["signoff/vpf_top.limits.toml", "signoff/vpf_top.feed.toml"]
design = "designs/vpf_top.json"

[files]
synth = "build/vpf_top/synth/vpf_top.v"
def = "build/vpf_top/final/vpf_top.def"
gds = "build/vpf_top/final/vpf_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/vpf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpf_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "vpf_slice"
lef = "build/vpf_slice/views/vpf_slice.lef"
gds = "build/vpf_slice/final/vpf_slice.gds"
lib = { slow = "build/vpf_slice/views/vpf_slice_SS.lib", typical = "build/vpf_slice/views/vpf_slice_TT.lib", fast = "build/vpf_slice/views/vpf_slice_FF.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "core and APB resets, asserted asynchronously and released by a synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode holds the synchronized resets inactive during shift"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
