# Compare points of the late change

# HOLDOFF: a write with bits 19:11 clear loads 2,048 where the base kept bits 10:0 or loaded 1,024
u_core_regs.holdoff_cycles[0]
u_core_regs.holdoff_cycles[1]
u_core_regs.holdoff_cycles[2]
u_core_regs.holdoff_cycles[3]
u_core_regs.holdoff_cycles[4]
u_core_regs.holdoff_cycles[5]
u_core_regs.holdoff_cycles[6]
u_core_regs.holdoff_cycles[7]
u_core_regs.holdoff_cycles[8]
u_core_regs.holdoff_cycles[9]
u_core_regs.holdoff_cycles[10]
u_core_regs.holdoff_cycles[11]

# ID read: 0x4C465501 becomes 0x4C465502, which changes bits 1:0 alone
u_core_regs.response_data[0]
u_core_regs.response_data[1]
