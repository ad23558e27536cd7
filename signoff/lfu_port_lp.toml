# Port partition, low-power revision
include = ["signoff/lfu_port_lp.limits.toml", "signoff/lfu_port_lp_impl.toml", "signoff/lfu_port_lp_sources.toml"]
design = "designs/lfu_port_lp.json"

# Memory models for simulation, the top's two for the bench around the partition
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]
