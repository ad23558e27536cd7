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

# What the change keeps of the low-power top's final layout, which is laid out
# again from the patched RTL with the same floorplan
[frozen]
start = "build/top_lp_flow/final/lfu_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the late change is a drop-in for the low-power top, so every port and pin keeps its shape, edge and order, and the die and core keep their outline"
