# Port partition layout settings, 1 GHz grade

include $(dir $(lastword $(MAKEFILE_LIST)))../lfu_port/config.mk

# Constraints of the grade
export SDC_FILE = $(PROJECT_DIR)/constraints/lfu_port_1ghz/func.sdc
