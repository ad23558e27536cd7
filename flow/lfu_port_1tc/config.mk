# Port partition layout settings, one-class derivative

include $(dir $(lastword $(MAKEFILE_LIST)))../lfu_port_lp/config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/lfu_port_1tc/func.sdc
export LFU_PORT_SDC = $(SDC_FILE)

# Floorplan: 54.216 x 102.06 um die, core 0.54 um inside it, 984 sites by
# 374 rows. The east column's three register files (100.8 um) set the
# height, and the width gives the core 56.5% of cells and macros.
export DIE_AREA = 0 0 54.216 102.06
export CORE_AREA = 0.54 0.54 53.676 101.52

# The derivative's top balances its tree to this partition's own views, so
# the tree takes no insertion target from another partition
unexport REGISTER_MEAN_PS

# Register files, with M5 kept off the east column's pin edge
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/lfu_port_1tc/macros.tcl
