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
