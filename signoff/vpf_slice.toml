# vpf_slice: the channel partition, hardened once and placed eight times in vpf_top.
include = ["signoff/vpf_slice.limits.toml", "signoff/vpf_slice.feed.toml", "signoff/vpf_slice.common.toml"]
design = "designs/vpf_slice.json"

[files]
synth = "build/vpf_slice/synth/vpf_slice.v"
def = "build/vpf_slice/final/vpf_slice.def"
gds = "build/vpf_slice/final/vpf_slice.gds"

