# Link fence unit top, 1 GHz grade
include = ["signoff/lfu_top_1ghz.limits.toml", "signoff/lfu_top_1ghz_impl.toml"]
design = "designs/lfu_top_1ghz.json"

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
