# vpf_top: the block, with eight vpf_slice partitions.
include = ["signoff/vpf_top.limits.toml", "signoff/vpf_top.feed.toml", "signoff/vpf_top.common.toml"]
design = "designs/vpf_top.json"

[files]
synth = "build/vpf_top/synth/vpf_top.v"
def = "build/vpf_top/final/vpf_top.def"
gds = "build/vpf_top/final/vpf_top.gds"

[[macro]]
name = "vpf_slice"
lef = "build/vpf_slice/views/vpf_slice.lef"
gds = "build/vpf_slice/final/vpf_slice.gds"
lib = { slow = "build/vpf_slice/views/vpf_slice_SS.lib", typical = "build/vpf_slice/views/vpf_slice_TT.lib", fast = "build/vpf_slice/views/vpf_slice_FF.lib" }
