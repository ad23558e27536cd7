# Link fence unit top, low-power revision, late change: HOLDOFF's floor and the ID
include = ["signoff/lfu_top_lp.limits.toml", "signoff/lfu_top_lp_fix_impl.toml"]
design = "build/top_lp_fix/lfu_top.json"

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

# What the change must not touch, against the low-power top's final layout
[frozen]
start = "build/top_lp_flow/final/lfu_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "the late change is made in metal alone, by rewiring spare gates that the low-power top already holds, so every port, pin, clock tree cell, placed cell and base layer stays as that top has it"
