# Top implementation settings

[[mode]]
name = "func"
sdc = ["constraints/lfu_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lfu_top/shift.sdc"]

[files]
synth = "build/top_flow/synth/lfu_top.v"
def = "build/top_flow/orfs/results/asap7/lfu_top/base/6_final.def"
gds = "build/top_flow/orfs/results/asap7/lfu_top/base/6_final.gds"

# The top's own chains are stitched after global placement. The RTL leaves
# scan_in[18:16] unread and ties scan_out[18:16] low; the partitions' chains
# on bits 15 to 0 are wired in the RTL.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_out[16]", "scan_out[17]", "scan_out[18]"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow"

# APB to core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request$*"]
reason = "APB request, held until the core's acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.acknowledge$*"]
reason = "core acknowledge of the APB request"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2$*"]
reason = "core reset state, so that the APB side refuses core registers in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_address*", "u_apb_regs.request_data*", "u_apb_regs.request_write*"]
reason = "address, data and direction are held while the request is open and read after the request's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response_data*", "u_core_regs.response_error*"]
reason = "response is held while the acknowledge is high and read after the acknowledge's synchronizer"

# Resets assert asynchronously and release through their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside reset pins"

# Supply sources, written by flow/lfu_top/ir_sources.tcl from the placed layout
[power]
sources.VDD = [
    ["M7", 189.136, 27.000],
    ["M7", 189.136, 48.600],
    ["M7", 189.136, 70.200],
    ["M7", 189.136, 91.800],
    ["M7", 189.136, 113.400],
    ["M7", 189.136, 135.000],
    ["M7", 125.648, 27.000],
    ["M7", 125.648, 48.600],
    ["M7", 125.648, 70.200],
    ["M7", 125.648, 91.800],
    ["M7", 125.648, 113.400],
    ["M7", 125.648, 135.000],
    ["M7", 62.096, 27.000],
    ["M7", 62.096, 48.600],
    ["M7", 62.096, 70.200],
    ["M7", 62.096, 91.800],
    ["M7", 62.096, 113.400],
    ["M7", 62.096, 135.000],
    ["M7", 309.346, 5.400],
    ["M7", 309.346, 27.000],
    ["M7", 309.346, 48.600],
    ["M7", 309.346, 70.200],
    ["M7", 309.346, 91.800],
    ["M7", 309.346, 113.400],
    ["M7", 309.346, 135.000],
    ["M7", 309.346, 156.600],
    ["M7", 298.546, 5.400],
    ["M7", 298.546, 27.000],
    ["M7", 298.546, 48.600],
    ["M7", 298.546, 70.200],
    ["M7", 298.546, 91.800],
    ["M7", 298.546, 113.400],
    ["M7", 298.546, 135.000],
    ["M7", 298.546, 156.600],
    ["M7", 287.746, 5.400],
    ["M7", 287.746, 27.000],
    ["M7", 287.746, 48.600],
    ["M7", 287.746, 70.200],
    ["M7", 287.746, 91.800],
    ["M7", 287.746, 113.400],
    ["M7", 287.746, 135.000],
    ["M7", 287.746, 156.600],
    ["M7", 276.946, 5.400],
    ["M7", 276.946, 27.000],
    ["M7", 276.946, 48.600],
    ["M7", 276.946, 70.200],
    ["M7", 276.946, 91.800],
    ["M7", 276.946, 113.400],
    ["M7", 276.946, 135.000],
    ["M7", 276.946, 156.600],
    ["M7", 266.146, 5.400],
    ["M7", 266.146, 27.000],
    ["M7", 266.146, 48.600],
    ["M7", 266.146, 70.200],
    ["M7", 266.146, 91.800],
    ["M7", 266.146, 113.400],
    ["M7", 266.146, 135.000],
    ["M7", 266.146, 156.600],
    ["M7", 255.346, 5.400],
    ["M7", 255.346, 27.000],
    ["M7", 255.346, 48.600],
    ["M7", 255.346, 70.200],
    ["M7", 255.346, 91.800],
    ["M7", 255.346, 113.400],
    ["M7", 255.346, 135.000],
    ["M7", 255.346, 156.600],
    ["M7", 245.400, 5.400],
    ["M7", 245.400, 27.000],
    ["M7", 245.400, 48.600],
    ["M7", 245.400, 70.200],
    ["M7", 245.400, 91.800],
    ["M7", 245.400, 113.400],
    ["M7", 245.400, 135.000],
    ["M7", 245.400, 156.600],
    ["M7", 195.400, 5.400],
    ["M7", 195.400, 27.000],
    ["M7", 195.400, 48.600],
    ["M7", 195.400, 70.200],
    ["M7", 195.400, 91.800],
    ["M7", 195.400, 113.400],
    ["M7", 195.400, 135.000],
    ["M7", 195.400, 156.600],
    ["M7", 181.896, 5.400],
    ["M7", 181.896, 27.000],
    ["M7", 181.896, 48.600],
    ["M7", 181.896, 70.200],
    ["M7", 181.896, 91.800],
    ["M7", 181.896, 113.400],
    ["M7", 181.896, 135.000],
    ["M7", 181.896, 156.600],
    ["M7", 131.896, 5.400],
    ["M7", 131.896, 27.000],
    ["M7", 131.896, 48.600],
    ["M7", 131.896, 70.200],
    ["M7", 131.896, 91.800],
    ["M7", 131.896, 113.400],
    ["M7", 131.896, 135.000],
    ["M7", 131.896, 156.600],
    ["M7", 118.392, 5.400],
    ["M7", 118.392, 27.000],
    ["M7", 118.392, 48.600],
    ["M7", 118.392, 70.200],
    ["M7", 118.392, 91.800],
    ["M7", 118.392, 113.400],
    ["M7", 118.392, 135.000],
    ["M7", 118.392, 156.600],
    ["M7", 68.392, 5.400],
    ["M7", 68.392, 27.000],
    ["M7", 68.392, 48.600],
    ["M7", 68.392, 70.200],
    ["M7", 68.392, 91.800],
    ["M7", 68.392, 113.400],
    ["M7", 68.392, 135.000],
    ["M7", 68.392, 156.600],
    ["M7", 54.888, 5.400],
    ["M7", 54.888, 27.000],
    ["M7", 54.888, 48.600],
    ["M7", 54.888, 70.200],
    ["M7", 54.888, 91.800],
    ["M7", 54.888, 113.400],
    ["M7", 54.888, 135.000],
    ["M7", 54.888, 156.600],
    ["M7", 4.888, 5.400],
    ["M7", 4.888, 27.000],
    ["M7", 4.888, 48.600],
    ["M7", 4.888, 70.200],
    ["M7", 4.888, 91.800],
    ["M7", 4.888, 113.400],
    ["M7", 4.888, 135.000],
    ["M7", 4.888, 156.600],
]
sources.VSS = [
    ["M7", 191.888, 37.800],
    ["M7", 191.888, 59.400],
    ["M7", 191.888, 81.000],
    ["M7", 191.888, 102.600],
    ["M7", 191.888, 124.200],
    ["M7", 191.888, 145.800],
    ["M7", 128.400, 37.800],
    ["M7", 128.400, 59.400],
    ["M7", 128.400, 81.000],
    ["M7", 128.400, 102.600],
    ["M7", 128.400, 124.200],
    ["M7", 128.400, 145.800],
    ["M7", 64.848, 37.800],
    ["M7", 64.848, 59.400],
    ["M7", 64.848, 81.000],
    ["M7", 64.848, 102.600],
    ["M7", 64.848, 124.200],
    ["M7", 64.848, 145.800],
    ["M7", 307.802, 16.200],
    ["M7", 307.802, 37.800],
    ["M7", 307.802, 59.400],
    ["M7", 307.802, 81.000],
    ["M7", 307.802, 102.600],
    ["M7", 307.802, 124.200],
    ["M7", 307.802, 145.800],
    ["M7", 297.002, 16.200],
    ["M7", 297.002, 37.800],
    ["M7", 297.002, 59.400],
    ["M7", 297.002, 81.000],
    ["M7", 297.002, 102.600],
    ["M7", 297.002, 124.200],
    ["M7", 297.002, 145.800],
    ["M7", 286.202, 16.200],
    ["M7", 286.202, 37.800],
    ["M7", 286.202, 59.400],
    ["M7", 286.202, 81.000],
    ["M7", 286.202, 102.600],
    ["M7", 286.202, 124.200],
    ["M7", 286.202, 145.800],
    ["M7", 275.402, 16.200],
    ["M7", 275.402, 37.800],
    ["M7", 275.402, 59.400],
    ["M7", 275.402, 81.000],
    ["M7", 275.402, 102.600],
    ["M7", 275.402, 124.200],
    ["M7", 275.402, 145.800],
    ["M7", 264.602, 16.200],
    ["M7", 264.602, 37.800],
    ["M7", 264.602, 59.400],
    ["M7", 264.602, 81.000],
    ["M7", 264.602, 102.600],
    ["M7", 264.602, 124.200],
    ["M7", 264.602, 145.800],
    ["M7", 253.802, 16.200],
    ["M7", 253.802, 37.800],
    ["M7", 253.802, 59.400],
    ["M7", 253.802, 81.000],
    ["M7", 253.802, 102.600],
    ["M7", 253.802, 124.200],
    ["M7", 253.802, 145.800],
    ["M7", 247.400, 16.200],
    ["M7", 247.400, 37.800],
    ["M7", 247.400, 59.400],
    ["M7", 247.400, 81.000],
    ["M7", 247.400, 102.600],
    ["M7", 247.400, 124.200],
    ["M7", 247.400, 145.800],
    ["M7", 197.400, 16.200],
    ["M7", 197.400, 37.800],
    ["M7", 197.400, 59.400],
    ["M7", 197.400, 81.000],
    ["M7", 197.400, 102.600],
    ["M7", 197.400, 124.200],
    ["M7", 197.400, 145.800],
    ["M7", 183.896, 16.200],
    ["M7", 183.896, 37.800],
    ["M7", 183.896, 59.400],
    ["M7", 183.896, 81.000],
    ["M7", 183.896, 102.600],
    ["M7", 183.896, 124.200],
    ["M7", 183.896, 145.800],
    ["M7", 133.896, 16.200],
    ["M7", 133.896, 37.800],
    ["M7", 133.896, 59.400],
    ["M7", 133.896, 81.000],
    ["M7", 133.896, 102.600],
    ["M7", 133.896, 124.200],
    ["M7", 133.896, 145.800],
    ["M7", 120.392, 16.200],
    ["M7", 120.392, 37.800],
    ["M7", 120.392, 59.400],
    ["M7", 120.392, 81.000],
    ["M7", 120.392, 102.600],
    ["M7", 120.392, 124.200],
    ["M7", 120.392, 145.800],
    ["M7", 70.392, 16.200],
    ["M7", 70.392, 37.800],
    ["M7", 70.392, 59.400],
    ["M7", 70.392, 81.000],
    ["M7", 70.392, 102.600],
    ["M7", 70.392, 124.200],
    ["M7", 70.392, 145.800],
    ["M7", 56.888, 16.200],
    ["M7", 56.888, 37.800],
    ["M7", 56.888, 59.400],
    ["M7", 56.888, 81.000],
    ["M7", 56.888, 102.600],
    ["M7", 56.888, 124.200],
    ["M7", 56.888, 145.800],
    ["M7", 6.888, 16.200],
    ["M7", 6.888, 37.800],
    ["M7", 6.888, 59.400],
    ["M7", 6.888, 81.000],
    ["M7", 6.888, 102.600],
    ["M7", 6.888, 124.200],
    ["M7", 6.888, 145.800],
]
