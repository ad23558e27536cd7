# Link fence unit top, low-power revision
include = ["signoff/lfu_top_lp.limits.toml", "signoff/lfu_top_lp_impl.toml"]
design = "designs/lfu_top_lp.json"

# Memory models for simulation
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]
