# Link fence unit top, 1 GHz grade, late change on the interface revision: HOLDOFF's floor and the ID
include = ["signoff/lfu_top_1ghz.limits.toml", "signoff/lfu_top_1ghz_eco_fix_impl.toml"]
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

# East edge: the ECO's scheduler budgets, tighter than the base's. Sign-off
# binds the first entry that matches a port, which is the locked sch* entry
# of 400 ps, so its sdc check passes any SDC with 400 ps or more on these
# ports. The target check (make eco-fix-1ghz-targets) holds the SDC to 549 and
# 502 ps and fails below them.
[[timing.port]]
name = ["sch*"]
modes = ["func"]
input_ns = [0.0, 0.549]
output_ns = [0.0, 0.502]

# What the change must not touch, against the interface revision's final
# layout
[frozen]
start = "build/top_1ghz_eco/final/lfu_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "the late change is made in metal alone, by rewiring spare gates that the interface revision already holds, so every port, pin, clock tree cell, placed cell and base layer stays as that revision has it"
