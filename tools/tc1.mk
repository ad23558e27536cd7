# One-class derivative: the partition and top rules of tools/common.mk and
# tools/top.mk, run on the derivative's RTL, constraints, settings and
# folders

TC1_PORT_BUILD := build/lfu_port_1tc
TC1_TOP_BUILD ?= build/top_1tc_flow
TC1_TOP_PORT_VIEWS ?= $(TC1_PORT_BUILD)/views
TC1_PORT_RTL := rtl/tc1/lfu_port.v $(sort $(wildcard rtl/port_*.v)) rtl/lp/ram_2p_128x64_gated.v rtl/clock_gate.v
TC1_TOP_RTL := $(addprefix rtl/,lfu_top.v fence_sequencer.v credit_merge.v tc1/purge_counters.v event_log.v \
	apb_regs.v tc1/core_regs.v tc1/ram_1p_128x64.v ram_1p_64x28.v sync_2ff.v reset_sync.v clock_gate.v)

# The partition's timing views keep its derates in their setup and hold
# checks, which the top's timer can't add to a view itself
TC1_PORT_VARS := PORT_BUILD=$(TC1_PORT_BUILD) PORT_NUM_TC=1 "PORT_RTL=$(TC1_PORT_RTL)" \
	PORT_SDC=constraints/lfu_port_1tc/func.sdc PORT_SHIFT_SDC=constraints/lfu_port_1tc/shift.sdc \
	PORT_CONFIG=flow/lfu_port_1tc/config.mk \
	"PORT_CONFIG_FILES=flow/lfu_port/config.mk flow/lfu_port_lp/config.mk flow/lfu_port_1tc/config.mk" \
	"PORT_CTS_FILES=flow/lfu_port/config.mk flow/lfu_port_lp/config.mk flow/lfu_port_1tc/config.mk flow/lfu_port/cts_wires.tcl flow/lfu_port_lp/cts.tcl" \
	PORT_SIGNOFF_CONFIG=signoff/lfu_port_1tc.toml PORT_SIGNOFF_OUT=build/port_1tc_flow/signoff \
	PORT_SOURCES=signoff/lfu_port_1tc_sources.toml M7_STRAP_PLAN=dense \
	PORT_VIEW_SCRIPT=flow/common/write_handoff_views.tcl PORT_VIEW_DROP=^set_driving_cell \
	"PORT_TARGET_ARGS=--level lfu_port_1tc" \
	"PORT_PLACE_MORE=flow/lfu_port_1ghz/detail_place.tcl flow/lfu_port_1ghz/spares.tcl flow/common/spare_cells.tcl flow/lfu_port_1tc/macros.tcl"
TC1_TOP_VARS := $(TC1_PORT_VARS) TOP_BUILD=$(TC1_TOP_BUILD) "TOP_RTL=$(TC1_TOP_RTL)" \
	TOP_SYNTH_SCRIPT=tools/top_synth_1tc.tcl "TOP_SRAMS=fakeram7_128x64 fakeram7_64x28" \
	TOP_SDC=constraints/lfu_top_1tc/func.sdc TOP_SHIFT_SDC=constraints/lfu_top_1tc/shift.sdc \
	TOP_FLOW_SDC=constraints/lfu_top_1tc/flow.sdc TOP_CONSTRAINTS=constraints/lfu_top_1tc \
	TOP_CONFIG=flow/lfu_top_1tc/config.mk "TOP_CONFIG_FILES=flow/lfu_top/config.mk flow/lfu_top_1tc/config.mk" \
	TOP_PORT_VIEWS=$(TC1_TOP_PORT_VIEWS) TOP_PORT_GDS=$(TC1_PORT_BUILD)/orfs/results/asap7/lfu_port/base/6_final.gds \
	TOP_PORT_REPORT=build/port_1tc_flow/signoff/report.json \
	TOP_SIGNOFF_CONFIG=signoff/lfu_top_1tc.toml TOP_SOURCES=signoff/lfu_top_1tc_sources.toml \
	"TOP_TARGET_ARGS=--level lfu_top_1tc --overflow-aim 30 --repair-floor classes --repair-aim none" \
	"TOP_PLACE_MORE=flow/lfu_top_1tc/macros.tcl flow/lfu_top_1tc/pdn.tcl flow/lfu_top_1tc/straps.tcl flow/lfu_top_1tc/global_place.tcl flow/lfu_top_1tc/presize.tcl" TOP_IMAGE_NAME=lfu_top_1tc

# The interface ECO on the derivative's final top, with the base's
# scheduler budgets
TC1_ECO_VARS := ECO_BUILD=build/top_1tc_eco ECO_CONSTRAINTS=constraints/lfu_top_1tc_eco \
	ECO_SIGNOFF_CONFIG=signoff/lfu_top_1tc_eco.toml ECO_PORT_SDC=constraints/lfu_port_1tc/func.sdc \
	"ECO_TARGET_ARGS=--level lfu_top_1tc_eco" ECO_IMAGE_NAME=lfu_top_1tc_eco ECO_EQCHECK_JOB=tools/eco_eqcheck_1tc.yaml

# The top's share of the routes into and out of each partition on the final
# derivative top, held to the shares that the partition's budgets take (the
# partition's constraints give them)
TC1_TOP_FINAL := $(TC1_TOP_BUILD)/final/lfu_top
TC1_ROUTE_SHARES ?= ROUTES_MAX_IN=300 ROUTES_MAX_OUT=160 ROUTES_MAX_RESET=270
.PHONY: tc1-port-routes
tc1-port-routes:
	$(MAKE) --no-print-directory top-1tc-final
	@$(TC1_ROUTE_SHARES) ROUTES_ODB=$(TC1_TOP_FINAL).odb ROUTES_SPEF=$(TC1_TOP_FINAL).spef \
		ROUTES_SDC=constraints/lfu_top_1tc/func.sdc ROUTES_BUDGET_IN=530 \
		PORT_SLOW_LIB=$(TC1_PORT_BUILD)/views/lfu_port_slow.lib \
		SRAM_LIBS="$(ASAP7_LIB)/fakeram7_128x64.lib $(ASAP7_LIB)/fakeram7_64x28.lib" FLOW_HOME=$(FLOW_HOME) \
		$(LAYPNR) -threads 4 -exit -no_init flow/lfu_top_1tc/port_routes.tcl > $(TC1_TOP_BUILD)/final/port_routes.log 2>&1; \
		status=$$?; grep -h "^routes:" $(TC1_TOP_BUILD)/final/port_routes.log; \
		tail -1 $(TC1_TOP_BUILD)/final/port_routes.log | grep -q "^routes: PASS" && [ $$status -eq 0 ]

# Any partition, top or ECO rule of the derivative, such as port-1tc-final,
# top-1tc-grt or eco-1tc-targets
.PHONY: port-1tc-% top-1tc-% eco-1tc-%
port-1tc-%:
	$(MAKE) --no-print-directory $(TC1_PORT_VARS) port-$*

top-1tc-%:
	$(MAKE) --no-print-directory $(TC1_TOP_VARS) top-$*

eco-1tc-%:
	$(MAKE) --no-print-directory $(TC1_TOP_VARS) $(TC1_ECO_VARS) eco-$*
