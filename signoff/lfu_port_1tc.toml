# Port partition, one-class derivative
include = ["signoff/lfu_port_1tc.limits.toml", "signoff/lfu_port_1tc_impl.toml", "signoff/lfu_port_1tc_sources.toml"]
design = "designs/lfu_port_1tc.json"

# Memory models for simulation, the top's two for the bench around the partition
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]
