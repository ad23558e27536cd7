# Link fence unit top, 1 GHz grade, late change on the base: HOLDOFF's floor and the ID
include = ["signoff/lfu_top_1ghz.limits.toml", "signoff/lfu_top_1ghz_fix_impl.toml"]
design = "build/top_1ghz_fix/lfu_top.json"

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

# What the change must not touch, against the base's final layout
[frozen]
start = "build/top_1ghz_flow/final/lfu_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "the late change is made in metal alone, by rewiring spare gates that the base already holds, so every port, pin, clock tree cell, placed cell and base layer stays as the base has it"
