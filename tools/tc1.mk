# One-class derivative: the partition and top rules of tools/common.mk and
# tools/top.mk, run on the derivative's RTL, constraints, settings and
# folders

TC1_PORT_BUILD := build/lfu_port_1tc
TC1_TOP_BUILD := build/top_1tc_flow
TC1_PORT_RTL := rtl/tc1/lfu_port.v $(sort $(wildcard rtl/port_*.v)) rtl/lp/ram_2p_128x64_gated.v rtl/clock_gate.v
TC1_PORT_VARS := PORT_BUILD=$(TC1_PORT_BUILD) PORT_NUM_TC=1 "PORT_RTL=$(TC1_PORT_RTL)" \
	PORT_SDC=constraints/lfu_port_1tc/func.sdc PORT_SHIFT_SDC=constraints/lfu_port_1tc/shift.sdc \
	PORT_CONFIG=flow/lfu_port_1tc/config.mk \
	"PORT_CONFIG_FILES=flow/lfu_port/config.mk flow/lfu_port_lp/config.mk flow/lfu_port_1tc/config.mk" \
	"PORT_CTS_FILES=flow/lfu_port/config.mk flow/lfu_port_lp/config.mk flow/lfu_port_1tc/config.mk flow/lfu_port/cts_wires.tcl flow/lfu_port_lp/cts.tcl" \
	PORT_SIGNOFF_CONFIG=signoff/lfu_port_1tc.toml PORT_SIGNOFF_OUT=build/port_1tc_flow/signoff \
	PORT_SOURCES=signoff/lfu_port_1tc_sources.toml \
	"PORT_TARGET_ARGS=--level lfu_port_1tc" \
	"PORT_PLACE_MORE=flow/lfu_port_1ghz/detail_place.tcl flow/lfu_port_1ghz/spares.tcl flow/common/spare_cells.tcl"

# Any partition rule of the derivative, such as port-1tc-synth
.PHONY: port-1tc-%
port-1tc-%:
	$(MAKE) --no-print-directory $(TC1_PORT_VARS) port-$*
