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

# Byte lanes below a word and the upper bits of HOLDOFF's write data
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "registers are word aligned, so address bits 1:0 are ignored, and HOLDOFF, the only writable register, holds 20 bits"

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

# The port partition, hardened by its own flow
[[macro]]
name = "lfu_port"
lef = "build/lfu_port/views/lfu_port.lef"
gds = "build/lfu_port/orfs/results/asap7/lfu_port/base/6_final.gds"
lib = { slow = "build/lfu_port/views/lfu_port_slow.lib", typical = "build/lfu_port/views/lfu_port_typical.lib", fast = "build/lfu_port/views/lfu_port_fast.lib" }

# Supply sources, written by flow/lfu_top/ir_sources.tcl from the placed layout
[power]
sources.VDD = [
    ["M7", 125.264, 27.000],
    ["M7", 125.264, 48.600],
    ["M7", 125.264, 70.200],
    ["M7", 125.264, 91.800],
    ["M7", 125.264, 113.400],
    ["M7", 125.264, 135.000],
    ["M7", 62.096, 27.000],
    ["M7", 62.096, 48.600],
    ["M7", 62.096, 70.200],
    ["M7", 62.096, 91.800],
    ["M7", 62.096, 113.400],
    ["M7", 62.096, 135.000],
    ["M7", 308.482, 5.400],
    ["M7", 308.482, 27.000],
    ["M7", 308.482, 48.600],
    ["M7", 308.482, 70.200],
    ["M7", 308.482, 91.800],
    ["M7", 308.482, 113.400],
    ["M7", 308.482, 135.000],
    ["M7", 308.482, 156.600],
    ["M7", 297.682, 5.400],
    ["M7", 297.682, 27.000],
    ["M7", 297.682, 48.600],
    ["M7", 297.682, 70.200],
    ["M7", 297.682, 91.800],
    ["M7", 297.682, 113.400],
    ["M7", 297.682, 135.000],
    ["M7", 297.682, 156.600],
    ["M7", 286.882, 5.400],
    ["M7", 286.882, 27.000],
    ["M7", 286.882, 48.600],
    ["M7", 286.882, 70.200],
    ["M7", 286.882, 91.800],
    ["M7", 286.882, 113.400],
    ["M7", 286.882, 135.000],
    ["M7", 286.882, 156.600],
    ["M7", 276.082, 5.400],
    ["M7", 276.082, 27.000],
    ["M7", 276.082, 48.600],
    ["M7", 276.082, 70.200],
    ["M7", 276.082, 91.800],
    ["M7", 276.082, 113.400],
    ["M7", 276.082, 135.000],
    ["M7", 276.082, 156.600],
    ["M7", 265.282, 5.400],
    ["M7", 265.282, 27.000],
    ["M7", 265.282, 48.600],
    ["M7", 265.282, 70.200],
    ["M7", 265.282, 91.800],
    ["M7", 265.282, 113.400],
    ["M7", 265.282, 135.000],
    ["M7", 265.282, 156.600],
    ["M7", 254.482, 5.400],
    ["M7", 254.482, 27.000],
    ["M7", 254.482, 48.600],
    ["M7", 254.482, 70.200],
    ["M7", 254.482, 91.800],
    ["M7", 254.482, 113.400],
    ["M7", 254.482, 135.000],
    ["M7", 254.482, 156.600],
    ["M7", 244.176, 5.400],
    ["M7", 244.176, 27.000],
    ["M7", 244.176, 48.600],
    ["M7", 244.176, 70.200],
    ["M7", 244.176, 91.800],
    ["M7", 244.176, 113.400],
    ["M7", 244.176, 135.000],
    ["M7", 244.176, 156.600],
    ["M7", 231.760, 5.400],
    ["M7", 231.760, 27.000],
    ["M7", 231.760, 48.600],
    ["M7", 231.760, 70.200],
    ["M7", 231.760, 91.800],
    ["M7", 231.760, 113.400],
    ["M7", 231.760, 135.000],
    ["M7", 231.760, 156.600],
    ["M7", 219.344, 5.400],
    ["M7", 219.344, 27.000],
    ["M7", 219.344, 48.600],
    ["M7", 219.344, 70.200],
    ["M7", 219.344, 91.800],
    ["M7", 219.344, 113.400],
    ["M7", 219.344, 135.000],
    ["M7", 219.344, 156.600],
    ["M7", 206.928, 5.400],
    ["M7", 206.928, 27.000],
    ["M7", 206.928, 48.600],
    ["M7", 206.928, 70.200],
    ["M7", 206.928, 91.800],
    ["M7", 206.928, 113.400],
    ["M7", 206.928, 135.000],
    ["M7", 206.928, 156.600],
    ["M7", 194.512, 5.400],
    ["M7", 194.512, 27.000],
    ["M7", 194.512, 48.600],
    ["M7", 194.512, 70.200],
    ["M7", 194.512, 91.800],
    ["M7", 194.512, 113.400],
    ["M7", 194.512, 135.000],
    ["M7", 194.512, 156.600],
    ["M7", 181.008, 5.400],
    ["M7", 181.008, 27.000],
    ["M7", 181.008, 48.600],
    ["M7", 181.008, 70.200],
    ["M7", 181.008, 91.800],
    ["M7", 181.008, 113.400],
    ["M7", 181.008, 135.000],
    ["M7", 181.008, 156.600],
    ["M7", 168.592, 5.400],
    ["M7", 168.592, 27.000],
    ["M7", 168.592, 48.600],
    ["M7", 168.592, 70.200],
    ["M7", 168.592, 91.800],
    ["M7", 168.592, 113.400],
    ["M7", 168.592, 135.000],
    ["M7", 168.592, 156.600],
    ["M7", 156.176, 5.400],
    ["M7", 156.176, 27.000],
    ["M7", 156.176, 48.600],
    ["M7", 156.176, 70.200],
    ["M7", 156.176, 91.800],
    ["M7", 156.176, 113.400],
    ["M7", 156.176, 135.000],
    ["M7", 156.176, 156.600],
    ["M7", 143.760, 5.400],
    ["M7", 143.760, 27.000],
    ["M7", 143.760, 48.600],
    ["M7", 143.760, 70.200],
    ["M7", 143.760, 91.800],
    ["M7", 143.760, 113.400],
    ["M7", 143.760, 135.000],
    ["M7", 143.760, 156.600],
    ["M7", 131.344, 5.400],
    ["M7", 131.344, 27.000],
    ["M7", 131.344, 48.600],
    ["M7", 131.344, 70.200],
    ["M7", 131.344, 91.800],
    ["M7", 131.344, 113.400],
    ["M7", 131.344, 135.000],
    ["M7", 131.344, 156.600],
    ["M7", 117.840, 5.400],
    ["M7", 117.840, 27.000],
    ["M7", 117.840, 48.600],
    ["M7", 117.840, 70.200],
    ["M7", 117.840, 91.800],
    ["M7", 117.840, 113.400],
    ["M7", 117.840, 135.000],
    ["M7", 117.840, 156.600],
    ["M7", 105.424, 5.400],
    ["M7", 105.424, 27.000],
    ["M7", 105.424, 48.600],
    ["M7", 105.424, 70.200],
    ["M7", 105.424, 91.800],
    ["M7", 105.424, 113.400],
    ["M7", 105.424, 135.000],
    ["M7", 105.424, 156.600],
    ["M7", 93.008, 5.400],
    ["M7", 93.008, 27.000],
    ["M7", 93.008, 48.600],
    ["M7", 93.008, 70.200],
    ["M7", 93.008, 91.800],
    ["M7", 93.008, 113.400],
    ["M7", 93.008, 135.000],
    ["M7", 93.008, 156.600],
    ["M7", 80.592, 5.400],
    ["M7", 80.592, 27.000],
    ["M7", 80.592, 48.600],
    ["M7", 80.592, 70.200],
    ["M7", 80.592, 91.800],
    ["M7", 80.592, 113.400],
    ["M7", 80.592, 135.000],
    ["M7", 80.592, 156.600],
    ["M7", 68.176, 5.400],
    ["M7", 68.176, 27.000],
    ["M7", 68.176, 48.600],
    ["M7", 68.176, 70.200],
    ["M7", 68.176, 91.800],
    ["M7", 68.176, 113.400],
    ["M7", 68.176, 135.000],
    ["M7", 68.176, 156.600],
    ["M7", 54.672, 5.400],
    ["M7", 54.672, 27.000],
    ["M7", 54.672, 48.600],
    ["M7", 54.672, 70.200],
    ["M7", 54.672, 91.800],
    ["M7", 54.672, 113.400],
    ["M7", 54.672, 135.000],
    ["M7", 54.672, 156.600],
    ["M7", 42.256, 5.400],
    ["M7", 42.256, 27.000],
    ["M7", 42.256, 48.600],
    ["M7", 42.256, 70.200],
    ["M7", 42.256, 91.800],
    ["M7", 42.256, 113.400],
    ["M7", 42.256, 135.000],
    ["M7", 42.256, 156.600],
    ["M7", 29.840, 5.400],
    ["M7", 29.840, 27.000],
    ["M7", 29.840, 48.600],
    ["M7", 29.840, 70.200],
    ["M7", 29.840, 91.800],
    ["M7", 29.840, 113.400],
    ["M7", 29.840, 135.000],
    ["M7", 29.840, 156.600],
    ["M7", 17.424, 5.400],
    ["M7", 17.424, 27.000],
    ["M7", 17.424, 48.600],
    ["M7", 17.424, 70.200],
    ["M7", 17.424, 91.800],
    ["M7", 17.424, 113.400],
    ["M7", 17.424, 135.000],
    ["M7", 17.424, 156.600],
    ["M7", 5.008, 5.400],
    ["M7", 5.008, 27.000],
    ["M7", 5.008, 48.600],
    ["M7", 5.008, 70.200],
    ["M7", 5.008, 91.800],
    ["M7", 5.008, 113.400],
    ["M7", 5.008, 135.000],
    ["M7", 5.008, 156.600],
]
sources.VSS = [
    ["M7", 189.776, 37.800],
    ["M7", 189.776, 59.400],
    ["M7", 189.776, 81.000],
    ["M7", 189.776, 102.600],
    ["M7", 189.776, 124.200],
    ["M7", 189.776, 145.800],
    ["M7", 128.016, 37.800],
    ["M7", 128.016, 59.400],
    ["M7", 128.016, 81.000],
    ["M7", 128.016, 102.600],
    ["M7", 128.016, 124.200],
    ["M7", 128.016, 145.800],
    ["M7", 64.848, 37.800],
    ["M7", 64.848, 59.400],
    ["M7", 64.848, 81.000],
    ["M7", 64.848, 102.600],
    ["M7", 64.848, 124.200],
    ["M7", 64.848, 145.800],
    ["M7", 306.938, 16.200],
    ["M7", 306.938, 37.800],
    ["M7", 306.938, 59.400],
    ["M7", 306.938, 81.000],
    ["M7", 306.938, 102.600],
    ["M7", 306.938, 124.200],
    ["M7", 306.938, 145.800],
    ["M7", 296.138, 16.200],
    ["M7", 296.138, 37.800],
    ["M7", 296.138, 59.400],
    ["M7", 296.138, 81.000],
    ["M7", 296.138, 102.600],
    ["M7", 296.138, 124.200],
    ["M7", 296.138, 145.800],
    ["M7", 285.338, 16.200],
    ["M7", 285.338, 37.800],
    ["M7", 285.338, 59.400],
    ["M7", 285.338, 81.000],
    ["M7", 285.338, 102.600],
    ["M7", 285.338, 124.200],
    ["M7", 285.338, 145.800],
    ["M7", 274.538, 16.200],
    ["M7", 274.538, 37.800],
    ["M7", 274.538, 59.400],
    ["M7", 274.538, 81.000],
    ["M7", 274.538, 102.600],
    ["M7", 274.538, 124.200],
    ["M7", 274.538, 145.800],
    ["M7", 263.738, 16.200],
    ["M7", 263.738, 37.800],
    ["M7", 263.738, 59.400],
    ["M7", 263.738, 81.000],
    ["M7", 263.738, 102.600],
    ["M7", 263.738, 124.200],
    ["M7", 263.738, 145.800],
    ["M7", 252.938, 16.200],
    ["M7", 252.938, 37.800],
    ["M7", 252.938, 59.400],
    ["M7", 252.938, 81.000],
    ["M7", 252.938, 102.600],
    ["M7", 252.938, 124.200],
    ["M7", 252.938, 145.800],
    ["M7", 248.208, 16.200],
    ["M7", 248.208, 37.800],
    ["M7", 248.208, 59.400],
    ["M7", 248.208, 81.000],
    ["M7", 248.208, 102.600],
    ["M7", 248.208, 124.200],
    ["M7", 248.208, 145.800],
    ["M7", 235.792, 16.200],
    ["M7", 235.792, 37.800],
    ["M7", 235.792, 59.400],
    ["M7", 235.792, 81.000],
    ["M7", 235.792, 102.600],
    ["M7", 235.792, 124.200],
    ["M7", 235.792, 145.800],
    ["M7", 223.376, 16.200],
    ["M7", 223.376, 37.800],
    ["M7", 223.376, 59.400],
    ["M7", 223.376, 81.000],
    ["M7", 223.376, 102.600],
    ["M7", 223.376, 124.200],
    ["M7", 223.376, 145.800],
    ["M7", 210.960, 16.200],
    ["M7", 210.960, 37.800],
    ["M7", 210.960, 59.400],
    ["M7", 210.960, 81.000],
    ["M7", 210.960, 102.600],
    ["M7", 210.960, 124.200],
    ["M7", 210.960, 145.800],
    ["M7", 198.544, 16.200],
    ["M7", 198.544, 37.800],
    ["M7", 198.544, 59.400],
    ["M7", 198.544, 81.000],
    ["M7", 198.544, 102.600],
    ["M7", 198.544, 124.200],
    ["M7", 198.544, 145.800],
    ["M7", 185.040, 16.200],
    ["M7", 185.040, 37.800],
    ["M7", 185.040, 59.400],
    ["M7", 185.040, 81.000],
    ["M7", 185.040, 102.600],
    ["M7", 185.040, 124.200],
    ["M7", 185.040, 145.800],
    ["M7", 172.624, 16.200],
    ["M7", 172.624, 37.800],
    ["M7", 172.624, 59.400],
    ["M7", 172.624, 81.000],
    ["M7", 172.624, 102.600],
    ["M7", 172.624, 124.200],
    ["M7", 172.624, 145.800],
    ["M7", 160.208, 16.200],
    ["M7", 160.208, 37.800],
    ["M7", 160.208, 59.400],
    ["M7", 160.208, 81.000],
    ["M7", 160.208, 102.600],
    ["M7", 160.208, 124.200],
    ["M7", 160.208, 145.800],
    ["M7", 147.792, 16.200],
    ["M7", 147.792, 37.800],
    ["M7", 147.792, 59.400],
    ["M7", 147.792, 81.000],
    ["M7", 147.792, 102.600],
    ["M7", 147.792, 124.200],
    ["M7", 147.792, 145.800],
    ["M7", 135.376, 16.200],
    ["M7", 135.376, 37.800],
    ["M7", 135.376, 59.400],
    ["M7", 135.376, 81.000],
    ["M7", 135.376, 102.600],
    ["M7", 135.376, 124.200],
    ["M7", 135.376, 145.800],
    ["M7", 121.872, 16.200],
    ["M7", 121.872, 37.800],
    ["M7", 121.872, 59.400],
    ["M7", 121.872, 81.000],
    ["M7", 121.872, 102.600],
    ["M7", 121.872, 124.200],
    ["M7", 121.872, 145.800],
    ["M7", 109.456, 16.200],
    ["M7", 109.456, 37.800],
    ["M7", 109.456, 59.400],
    ["M7", 109.456, 81.000],
    ["M7", 109.456, 102.600],
    ["M7", 109.456, 124.200],
    ["M7", 109.456, 145.800],
    ["M7", 97.040, 16.200],
    ["M7", 97.040, 37.800],
    ["M7", 97.040, 59.400],
    ["M7", 97.040, 81.000],
    ["M7", 97.040, 102.600],
    ["M7", 97.040, 124.200],
    ["M7", 97.040, 145.800],
    ["M7", 84.624, 16.200],
    ["M7", 84.624, 37.800],
    ["M7", 84.624, 59.400],
    ["M7", 84.624, 81.000],
    ["M7", 84.624, 102.600],
    ["M7", 84.624, 124.200],
    ["M7", 84.624, 145.800],
    ["M7", 72.208, 16.200],
    ["M7", 72.208, 37.800],
    ["M7", 72.208, 59.400],
    ["M7", 72.208, 81.000],
    ["M7", 72.208, 102.600],
    ["M7", 72.208, 124.200],
    ["M7", 72.208, 145.800],
    ["M7", 58.704, 16.200],
    ["M7", 58.704, 37.800],
    ["M7", 58.704, 59.400],
    ["M7", 58.704, 81.000],
    ["M7", 58.704, 102.600],
    ["M7", 58.704, 124.200],
    ["M7", 58.704, 145.800],
    ["M7", 46.288, 16.200],
    ["M7", 46.288, 37.800],
    ["M7", 46.288, 59.400],
    ["M7", 46.288, 81.000],
    ["M7", 46.288, 102.600],
    ["M7", 46.288, 124.200],
    ["M7", 46.288, 145.800],
    ["M7", 33.872, 16.200],
    ["M7", 33.872, 37.800],
    ["M7", 33.872, 59.400],
    ["M7", 33.872, 81.000],
    ["M7", 33.872, 102.600],
    ["M7", 33.872, 124.200],
    ["M7", 33.872, 145.800],
    ["M7", 21.456, 16.200],
    ["M7", 21.456, 37.800],
    ["M7", 21.456, 59.400],
    ["M7", 21.456, 81.000],
    ["M7", 21.456, 102.600],
    ["M7", 21.456, 124.200],
    ["M7", 21.456, 145.800],
    ["M7", 9.040, 16.200],
    ["M7", 9.040, 37.800],
    ["M7", 9.040, 59.400],
    ["M7", 9.040, 81.000],
    ["M7", 9.040, 102.600],
    ["M7", 9.040, 124.200],
    ["M7", 9.040, 145.800],
]
