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

# What the ECO must not change, against the routed layout of the late
# change's base top. The repeaters are added cells, which neither logic nor
# placement counts as a change, so only the scheduler pins are excepted.
[frozen]
start = "build/top_1ghz_fix_flow/route/routed.def"
keep = ["ports", "logic", "clock_tree", "placement", "outline", "pins", "pin_order"]
except = ["sch*"]
reason = "sch* are the 168 scheduler pins, which the ECO moves from the north edge to the north end of the east edge in the same order; every other pin keeps its shape, edge and order"
