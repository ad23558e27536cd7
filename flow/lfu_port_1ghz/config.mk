# Port partition layout settings, 1 GHz grade

include $(dir $(lastword $(MAKEFILE_LIST)))../lfu_port/config.mk

# Constraints of the grade
export SDC_FILE = $(PROJECT_DIR)/constraints/lfu_port_1ghz/func.sdc

# Spare cells go into free sites after detailed placement, ahead of the
# placement's DEF. The reach follows from the grade's 1% register endpoint
# slack of 99 ps.
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/lfu_port_1ghz/detail_place.tcl
export SPARE_REACH_UM = 25.0
