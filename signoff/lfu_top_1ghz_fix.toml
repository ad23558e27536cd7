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

# What the change keeps of the grade's base's final layout, which is laid out
# again from the patched RTL with the same floorplan
[frozen]
start = "build/top_1ghz_flow/final/lfu_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the late change is a drop-in for the grade's base, so every port and pin keeps its shape, edge and order, and the die and core keep their outline"
