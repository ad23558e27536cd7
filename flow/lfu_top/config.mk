# Top layout settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Design
export DESIGN_NAME = lfu_top
export DESIGN_NICKNAME = lfu_top
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/lfu_top/flow.sdc
export LFU_TOP_CONSTRAINTS = $(PROJECT_DIR)/constraints/lfu_top
export SCAN_ENABLE_FREE = 1

# Partition views from the partition's own flow
PORT_VIEWS ?= $(PROJECT_DIR)/build/lfu_port/views
export PORT_LEF ?= $(PORT_VIEWS)/lfu_port.lef
export PORT_SLOW_LIB ?= $(PORT_VIEWS)/lfu_port_slow.lib
export PORT_FAST_LIB ?= $(PORT_VIEWS)/lfu_port_fast.lib
export PORT_GDS ?= $(PROJECT_DIR)/build/lfu_port/orfs/results/asap7/lfu_port/base/6_final.gds

# Libraries: slow corner, LVT first for taps, ties and the clock and hold buffers
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PORT_LEF) $(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PORT_SLOW_LIB) $(PLATFORM_LIB)/fakeram_256x64.lib $(PLATFORM_LIB)/fakeram7_64x28.lib
export ADDITIONAL_GDS = $(PORT_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Repair at the slow and fast corners with each partition's own view. The
# SRAMs have a typical view only, which stands in both.
SRAM_LIBS = $(PLATFORM_LIB)/fakeram_256x64.lib $(PLATFORM_LIB)/fakeram7_64x28.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PORT_SLOW_LIB) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PORT_FAST_LIB) $(SRAM_LIBS)

# The platform bars the scan flops and clock gates, and its plain flops with a
# Q output have no scan twin. This list replaces the platform's.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*

# Floorplan: twice as wide as tall, sized from the partition
export DIE_AREA := $(shell tclsh $(FLOW_DIR)/outline.tcl die $(PORT_LEF))
export CORE_AREA := $(shell tclsh $(FLOW_DIR)/outline.tcl core $(PORT_LEF))
export FOOTPRINT_TCL = $(FLOW_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/free_rows.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08

# Power grid, then the pins clear of its straps
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pins.tcl

# Layers: M7 over the partitions, whose views block M1 to M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement. The strip's crowded gcells take fewer routes at a density of
# 0.45 than at 0.55. The repairs of timing-driven placement are made at
# overflows of 0.3 and 0.18, with the cells still far from their places, so
# none is kept: the base kept 1,488 buffers from them.
export PLACE_DENSITY = 0.45
export GPL_KEEP_OVERFLOW = 0
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Spare cells go into free sites after detailed placement, so that no placed
# cell moves. Legalized with the other cells after global placement, they
# shifted enough flops that the tree builder made 389 clock buffers where it
# had made 277.
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/spares.tcl

# Clock tree. The partitions' views carry their own trees' insertion delay,
# which the tree builder balances against the top's registers. The port
# budgets follow the tree, so the constraints are read again after it and
# timing is repaired then.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_wires.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export LFU_TOP_SDC = $(SDC_FILE)

# Global route, with the wire estimates and budgets of the clock tree stage
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt.tcl

# Repair margins in ps, for what sign-off's extraction may take back
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15
