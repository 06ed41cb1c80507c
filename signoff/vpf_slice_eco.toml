# vpf_slice after the late kit update: the ECO's layout, the same limits, the kit's raised
# capacitance in extraction, and what the ECO must keep of the signed-off layout.
include = ["signoff/vpf_slice.limits.toml", "signoff/vpf_slice.feed.toml", "signoff/vpf_slice.common.toml"]
design = "designs/vpf_slice.json"

[files]
synth = "build/vpf_slice/synth/vpf_slice.v"
def = "build/vpf_slice/kit_eco/final/vpf_slice.def"
gds = "build/vpf_slice/kit_eco/final/vpf_slice.gds"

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

# The ECO keeps the slice's outline, ports, pins and pin order. The SRAMs stay locked in
# their places through every ECO stage; the frozen check has no kind for macros alone.
[frozen]
start = "build/vpf_slice/final/vpf_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top places eight copies of the slice by its outline and pins"
