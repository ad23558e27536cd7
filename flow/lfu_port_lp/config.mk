# Port partition layout settings, low-power revision

include $(dir $(lastword $(MAKEFILE_LIST)))../lfu_port/config.mk

# Each register file port has its own clock gate, which the tree builder
# takes as a sink; the gated pins are checked against the registers after
# the tree
export POST_CTS_TCL = $(PROJECT_DIR)/flow/lfu_port_lp/cts.tcl

# Spare cells by the 1 GHz partition's plan, in free sites after detailed
# placement, ahead of the placement's DEF
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/lfu_port_1ghz/detail_place.tcl
export SPARE_REACH_UM = 25.0

# The base partition's registers' mean clock arrival at the same point of
# its flow (its clock tree stage log, placement parasitics at the slow
# corner), which this partition's tree is brought to, and the buffers tried
# ahead of the root to reach it
export REGISTER_MEAN_PS = 250.9
export REGISTER_MEAN_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
