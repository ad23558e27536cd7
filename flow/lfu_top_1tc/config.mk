# Top layout settings, one-class derivative

include $(dir $(lastword $(MAKEFILE_LIST)))../lfu_top/config.mk
TC1_FLOW_DIR := $(PROJECT_DIR)/flow/lfu_top_1tc

# Design
export SDC_FILE = $(PROJECT_DIR)/constraints/lfu_top_1tc/flow.sdc
export LFU_TOP_CONSTRAINTS = $(PROJECT_DIR)/constraints/lfu_top_1tc
export LFU_TOP_SDC = $(SDC_FILE)

# The purge counters' 128x64 in place of the base's 256x64
export ADDITIONAL_LEFS = $(PORT_LEF) $(PLATFORM_LEF)/fakeram7_128x64.lef $(PLATFORM_LEF)/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PORT_SLOW_LIB) $(PLATFORM_LIB)/fakeram7_128x64.lib $(PLATFORM_LIB)/fakeram7_64x28.lib
SRAM_LIBS = $(PLATFORM_LIB)/fakeram7_128x64.lib $(PLATFORM_LIB)/fakeram7_64x28.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PORT_SLOW_LIB) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PORT_FAST_LIB) $(SRAM_LIBS)

# Macros and the power grid of the derivative
export FOOTPRINT_TCL = $(TC1_FLOW_DIR)/macros.tcl
export PDN_TCL = $(TC1_FLOW_DIR)/pdn.tcl

# Placement: after it the scan chains and the core reset synchronizer
# between the partitions; drivers sized up before the repair
export POST_GLOBAL_PLACE_TCL = $(TC1_FLOW_DIR)/global_place.tcl
export PRE_RESIZE_TCL = $(TC1_FLOW_DIR)/presize.tcl
