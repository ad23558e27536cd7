# Low-power revision: the partition and top rules of tools/common.mk and
# tools/top.mk, run again on the low-power partition's RTL, settings and
# folders, with the base's constraints and the top's own RTL and settings

LP_PORT_BUILD := build/lfu_port_lp
LP_TOP_BUILD := build/top_lp_flow
LP_PORT_VARS := PORT_BUILD=$(LP_PORT_BUILD) \
	"PORT_RTL=rtl/lp/lfu_port.v $(sort $(wildcard rtl/port_*.v)) rtl/lp/ram_2p_128x64_gated.v rtl/clock_gate.v" \
	PORT_CONFIG=flow/lfu_port_lp/config.mk "PORT_CONFIG_FILES=flow/lfu_port/config.mk flow/lfu_port_lp/config.mk" \
	"PORT_CTS_FILES=flow/lfu_port/config.mk flow/lfu_port_lp/config.mk flow/lfu_port/cts_wires.tcl flow/lfu_port_lp/cts.tcl" \
	PORT_SIGNOFF_CONFIG=signoff/lfu_port_lp.toml PORT_SIGNOFF_OUT=build/port_lp_flow/signoff \
	PORT_SOURCES=signoff/lfu_port_lp_sources.toml \
	"PORT_TARGET_ARGS=--level lfu_port_lp --same-pins build/lfu_port/orfs/results/asap7/lfu_port/base/6_final.def" \
	"PORT_PLACE_MORE=flow/lfu_port_1ghz/detail_place.tcl flow/lfu_port_1ghz/spares.tcl flow/common/spare_cells.tcl"
LP_TOP_VARS := $(LP_PORT_VARS) TOP_BUILD=$(LP_TOP_BUILD) TOP_LAYOUT_FROM=build/top_flow \
	TOP_PORT_VIEWS=$(LP_PORT_BUILD)/views TOP_PORT_GDS=$(LP_PORT_BUILD)/orfs/results/asap7/lfu_port/base/6_final.gds \
	TOP_PORT_REPORT=build/port_lp_flow/signoff/report.json \
	TOP_SIGNOFF_CONFIG=signoff/lfu_top_lp.toml TOP_SOURCES=signoff/lfu_top_lp_sources.toml \
	"TOP_TARGET_ARGS=--level lfu_top_lp --overflow-aim 30 --repair-aim 853 --same-pins build/top_flow/final/lfu_top.def" \
	TOP_IMAGE_NAME=lfu_top_lp

# Any partition or top rule of the low-power revision, such as port-lp-final
# or top-lp-signoff. The top keeps the base top's layout through the
# detailed route, which is brought up to date first.
.PHONY: port-lp-% top-lp-%
port-lp-%:
	$(MAKE) --no-print-directory $(LP_PORT_VARS) port-$*

top-lp-%:
	$(MAKE) --no-print-directory top-route
	$(MAKE) --no-print-directory $(LP_TOP_VARS) top-$*

# The late change on the low-power revision: the layout of the late
# change's base top through the detailed route, with the low-power
# partition, and the patched copies of the top's RTL and bench
LP_FIX_BUILD := build/top_lp_fix
LP_FIX_TOP_BUILD := build/top_lp_fix_flow
LP_FIX_VARS := FIX_BUILD=$(LP_FIX_BUILD) FIX_TOP_BUILD=$(LP_FIX_TOP_BUILD) FIX_LAYOUT_FROM=$(FIX_TOP_BUILD) \
	FIX_BASE_DESIGN=designs/lfu_top_lp.json FIX_SIGNOFF_CONFIG=signoff/lfu_top_lp_fix.toml \
	FIX_SOURCES=signoff/lfu_top_lp_fix_sources.toml FIX_IMAGE_NAME=lfu_top_lp_fix \
	"FIX_TARGET_ARGS=--level lfu_top_lp_fix --overflow-aim 30 --repair-aim 853 --same-pins build/top_flow/final/lfu_top.def"

# Any late change rule of the revision, such as fix-lp-final, fix-lp-checks
# or fix-lp-signoff. A rule that reads the layout brings the late change's
# base top through the route first; the rules of the patched copies alone
# don't.
LP_FIX_COPY_RULES := rtl tb synth design
.PHONY: fix-lp-%
fix-lp-%:
	$(if $(filter-out $(LP_FIX_COPY_RULES),$*),$(MAKE) --no-print-directory fix-route)
	$(MAKE) --no-print-directory $(LP_TOP_VARS) $(LP_FIX_VARS) fix-$*

# Hand-off views of the revision's two levels, named after them, made only
# where the 850 MHz folders are in use
ifeq ($(PORT_BUILD)$(TOP_BUILD),build/lfu_portbuild/top_flow)

.PHONY: lp-force
lp-force:

$(LP_PORT_BUILD)/final/final.odb: lp-force
	$(MAKE) --no-print-directory port-lp-final

$(LP_TOP_BUILD)/final/lfu_top.odb: lp-force
	$(MAKE) --no-print-directory top-lp-final

$(LP_FIX_TOP_BUILD)/final/lfu_top.odb: lp-force
	$(MAKE) --no-print-directory fix-lp-final

$(LP_PORT_BUILD)/orfs/results/asap7/lfu_port/base/6_final.gds: $(LP_PORT_BUILD)/final/final.odb
$(LP_TOP_BUILD)/final/lfu_top.gds: $(LP_TOP_BUILD)/final/lfu_top.odb

lp_top_libs = $(call top_flat_libs,$(1)) $(LP_PORT_BUILD)/views/lfu_port_$(2).lib

$(eval $(call handoff_level,lfu_port_lp,lfu_port,$(LP_PORT_BUILD)/final/final.odb,\
  $(LP_PORT_BUILD)/orfs/results/asap7/lfu_port/base/6_final.gds,constraints/lfu_port,$(HANDOFF)/lfu_port_lp,\
  $(call port_libs,SS),$(call port_libs,FF)))

$(eval $(call handoff_level,lfu_top_lp,lfu_top,$(LP_TOP_BUILD)/final/lfu_top.odb,\
  $(LP_TOP_BUILD)/final/lfu_top.gds,constraints/lfu_top,$(HANDOFF)/lfu_top_lp,\
  $(call lp_top_libs,SS,slow),$(call lp_top_libs,FF,fast)))

$(eval $(call handoff_level,lfu_top_lp_fix,lfu_top,$(LP_FIX_TOP_BUILD)/final/lfu_top.odb,\
  $(LP_FIX_TOP_BUILD)/final/lfu_top.gds,constraints/lfu_top,$(HANDOFF)/lfu_top_lp_fix,\
  $(call lp_top_libs,SS,slow),$(call lp_top_libs,FF,fast)))

handoff: handoff-lfu_port_lp handoff-lfu_top_lp handoff-lfu_top_lp_fix

# Correlation of the revision's hand-off models with flat timing, in a
# fragment of its own, since the revision has no released models to set
# beside them
.PHONY: handoff-correlation-lp
handoff-correlation-lp: handoff-correlation-lfu_port_lp handoff-correlation-lfu_top_lp
	python3 scripts/handoff_correlation.py --limit $(HANDOFF_CORRELATION_LIMIT) --results $(HANDOFF_CORRELATION) \
	  --views $(HANDOFF) --rst doc/handoff_correlation_lp.rst --source "$(HANDOFF_CORRELATION_SOURCE)" \
	  lfu_port_lp lfu_top_lp

endif
