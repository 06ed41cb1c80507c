# vpf_top after the late kit update: the ECO's layout with the slices' ECO views, the same
# limits, the kit's raised capacitance in extraction, and what the ECO must keep.
include = ["signoff/vpf_top.limits.toml", "signoff/vpf_top.feed.toml", "signoff/vpf_top.common.toml"]
design = "designs/vpf_top.json"

[files]
synth = "build/vpf_top/synth/vpf_top.v"
def = "build/vpf_top/kit_eco/final/vpf_top.def"
gds = "build/vpf_top/kit_eco/final/vpf_top.gds"

[[macro]]
name = "vpf_slice"
lef = "build/vpf_slice/kit_eco/views/vpf_slice.lef"
gds = "build/vpf_slice/kit_eco/final/vpf_slice.gds"
lib = { slow = "build/vpf_slice/kit_eco/views/vpf_slice_SS.lib", typical = "build/vpf_slice/kit_eco/views/vpf_slice_TT.lib", fast = "build/vpf_slice/kit_eco/views/vpf_slice_FF.lib" }

# The update changes no cell's Liberty, only the M1 to M7 capacitance of extraction.
[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"

# The ECO keeps the block's outline, ports, pins and pin order. The slices stay locked in
# their places through every ECO stage; the frozen check has no kind for macros alone.
[frozen]
start = "build/vpf_top/final/vpf_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip places the block by its outline and pins"
