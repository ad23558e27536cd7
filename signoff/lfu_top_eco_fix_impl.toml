# Top implementation settings of the late change on the interface revision
include = "signoff/lfu_top_fix_sources.toml"

[[mode]]
name = "func"
sdc = ["constraints/lfu_top_eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lfu_top_eco/shift.sdc"]

[files]
synth = "build/top_fix_flow/synth/lfu_top.v"
def = "build/top_eco_fix/final/lfu_top.def"
gds = "build/top_eco_fix/final/lfu_top.gds"

# The top's own chains are stitched after global placement. The RTL leaves
# scan_in[18:16] unread and ties scan_out[18:16] low; the partitions' chains
# on bits 15 to 0 are wired in the RTL.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_out[16]", "scan_out[17]", "scan_out[18]"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow"

# Byte lanes below a word and the upper bits of HOLDOFF's write data
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "registers are word aligned, so address bits 1:0 are ignored, and HOLDOFF, the only writable register, holds 20 bits"

# APB to core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request$*"]
reason = "APB request, held until the core's acknowledge is seen or the APB side sees a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.acknowledge$*"]
reason = "core acknowledge of the APB request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_address*", "u_apb_regs.request_data*", "u_apb_regs.request_write*"]
reason = "address, data and direction are held while the request is open and read after the request's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response_data*", "u_core_regs.response_error*"]
reason = "response is loaded only while the acknowledge is low, is left unchanged by a core reset, and is read after the acknowledge's synchronizer"

# Resets assert asynchronously and release through their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside reset pins"

# Timing views of the partition, whose setup and hold checks hold its own
# derates. The layout's views in build/lfu_port/views hold none in their
# checks.
[vars]
port_timing = "build/lfu_port/signoff_views"

# The port partition, hardened by its own flow and unchanged by the ECO and the late change
[[macro]]
name = "lfu_port"
lef = "build/lfu_port/views/lfu_port.lef"
gds = "build/lfu_port/orfs/results/asap7/lfu_port/base/6_final.gds"
lib = { slow = "$port_timing/lfu_port_slow.lib", typical = "$port_timing/lfu_port_typical.lib", fast = "$port_timing/lfu_port_fast.lib" }
report = "build/port_flow/signoff/report.json"
