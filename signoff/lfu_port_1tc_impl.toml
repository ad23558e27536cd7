# Port partition implementation settings, one-class derivative

[[mode]]
name = "func"
sdc = ["constraints/lfu_port_1tc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lfu_port_1tc/shift.sdc"]

[files]
synth = "build/lfu_port_1tc/synth/lfu_port.v"
def = "build/lfu_port_1tc/orfs/results/asap7/lfu_port/base/6_final.def"
gds = "build/lfu_port_1tc/orfs/results/asap7/lfu_port/base/6_final.gds"

# Port budgets: the top's, its longest route to the partition as measured on
# the derivative's own top, and 30 ps of clock skew between the levels
[[timing.port]]
name = ["sch_req*"]
modes = ["func"]
input_ns = [0.0, 0.890]

[[timing.port]]
name = ["sch_rsp*"]
modes = ["func"]
output_ns = [0.0, 0.835]

[[timing.port]]
name = ["ing_valid", "ing_data*", "fence_freeze*", "fence_live*"]
modes = ["func"]
input_ns = [0.0, 0.860]

[[timing.port]]
name = ["ing_ready", "crd_*", "fence_walked*", "pcnt_*"]
modes = ["func"]
output_ns = [0.0, 0.660]

# Reset from the top's synchronizer, as measured on the derivative's top
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.300]

# Scan ports, and every port in scan shift: tester budget, driver and load
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The RTL leaves scan_in unread and ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow"

# Reserved bits of the ingress word, which the partition ignores
[[allow]]
what = "unread_input"
names = ["ing_data[51]", "ing_data[52]", "ing_data[53]", "ing_data[54]", "ing_data[55]", "ing_data[56]", "ing_data[57]",
         "ing_data[58]", "ing_data[59]", "ing_data[60]", "ing_data[61]", "ing_data[62]", "ing_data[63]"]
reason = "the interface reserves ingress bits 63 to 51 and the partition ignores them"

# The class bits of the ingress word and the request, which one class ignores
[[allow]]
what = "unread_input"
names = ["ing_data[39]", "sch_req_voq[0]"]
reason = "with one traffic class every packet is class 0 and a request's class bit is ignored, as the interface specification's One-class derivative section gives"
