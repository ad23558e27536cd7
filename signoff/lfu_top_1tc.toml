# Link fence unit top, one-class derivative
include = ["signoff/lfu_top_1tc.limits.toml", "signoff/lfu_top_1tc_impl.toml"]
design = "designs/lfu_top_1tc.json"

# Memory models for simulation
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]
