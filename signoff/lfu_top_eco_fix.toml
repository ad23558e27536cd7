# Link fence unit top, late change on the interface revision: HOLDOFF's floor and the ID
include = ["signoff/lfu_top.limits.toml", "signoff/lfu_top_eco_fix_impl.toml"]
design = "build/top_fix/lfu_top.json"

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
# of 470 ps, so its sdc check passes an SDC with 600 ps on these inputs. The
# target check of this revision (make eco-fix-targets) holds the SDC to 645
# and 590 ps and fails below them.
[[timing.port]]
name = ["sch*"]
modes = ["func"]
input_ns = [0.0, 0.645]
output_ns = [0.0, 0.590]

# What the ECO must not change, against the routed layout of the late
# change's base top. The repeaters are added cells, which neither logic nor
# placement counts as a change, so only the scheduler pins are excepted.
[frozen]
start = "build/top_fix_flow/route/routed.def"
keep = ["ports", "logic", "clock_tree", "placement", "outline", "pins", "pin_order"]
except = ["sch*"]
reason = "sch* are the 168 scheduler pins, which the ECO moves from the north edge to the north end of the east edge in the same order; every other pin keeps its shape, edge and order"
