# Port partition layout settings, one-class derivative

include $(dir $(lastword $(MAKEFILE_LIST)))../lfu_port_lp/config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/lfu_port_1tc/func.sdc
export LFU_PORT_SDC = $(SDC_FILE)
