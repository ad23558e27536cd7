# Port partition layout settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

# Design
export DESIGN_NAME = lfu_port
export DESIGN_NICKNAME = lfu_port
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/lfu_port/func.sdc
export SCAN_ENABLE_FREE = 1

# Libraries at the slow corner; LVT first, for taps, ties and hold buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Repair at the slow and fast corners. The register files have a typical
# view only, which stands in both, with the constraints' 10% derate.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform bars the scan flops and clock gates, and its plain flop with a
# Q output has no scan twin. This list replaces the platform's.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Floorplan: 64.962 x 116.37 um die, core 0.54 um inside it. The pins are
# fixed by script with the floorplan, so the pin placer leaves them.
export DIE_AREA = 0 0 64.962 116.37
export CORE_AREA = 0.54 0.54 64.422 115.83
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_PDN_TCL = $(FLOW_DIR)/grid.tcl

# Layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl

# Clock tree, with skew bounded. The port budgets follow the tree, so the
# constraints are read again after it and timing is repaired then.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_wires.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export LFU_PORT_SDC = $(SDC_FILE)

# Repair margins in ps, for what sign-off's extraction may take back
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15
