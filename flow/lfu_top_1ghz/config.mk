# Top layout settings, 1 GHz grade

include $(dir $(lastword $(MAKEFILE_LIST)))../lfu_top/config.mk

# Constraints of the grade
export SDC_FILE = $(PROJECT_DIR)/constraints/lfu_top_1ghz/flow.sdc
export LFU_TOP_CONSTRAINTS = $(PROJECT_DIR)/constraints/lfu_top_1ghz

# Libraries: SLVT joins for repair at the grade's period. LVT stays first, so
# taps, ties and the clock and hold buffers are as at 850 MHz.
export ASAP7_USE_VT = LVT RVT SLVT

# Spare cells, with the reach at the 1% register endpoint slack of the
# grade's top with clusters pitched for 33 um, 97.8 ps
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/lfu_top_1ghz/spares.tcl
export SPARE_REACH_UM = 24.5
