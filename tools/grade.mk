# 1 GHz speed grade: the partition and top rules of tools/common.mk and
# tools/top.mk, run again on the grade's constraints, settings and folders

GRADE_PORT_BUILD := build/lfu_port_1ghz
GRADE_TOP_BUILD := build/top_1ghz_flow
GRADE_PORT_VARS := PORT_BUILD=$(GRADE_PORT_BUILD) \
	PORT_SDC=constraints/lfu_port_1ghz/func.sdc PORT_SHIFT_SDC=constraints/lfu_port_1ghz/shift.sdc \
	PORT_CONFIG=flow/lfu_port_1ghz/config.mk "PORT_CONFIG_FILES=flow/lfu_port/config.mk flow/lfu_port_1ghz/config.mk" \
	PORT_SIGNOFF_CONFIG=signoff/lfu_port_1ghz.toml PORT_SIGNOFF_OUT=build/port_1ghz_flow/signoff \
	PORT_SOURCES=signoff/lfu_port_1ghz_sources.toml "PORT_TARGET_ARGS=--level lfu_port_1ghz --same-pins build/lfu_port/orfs/results/asap7/lfu_port/base/6_final.def" \
	M7_STRAP_PLAN=dense \
	"PORT_PLACE_MORE=flow/lfu_port_1ghz/detail_place.tcl flow/lfu_port_1ghz/spares.tcl flow/common/spare_cells.tcl"
GRADE_TOP_VARS := $(GRADE_PORT_VARS) TOP_BUILD=$(GRADE_TOP_BUILD) \
	TOP_SDC=constraints/lfu_top_1ghz/func.sdc TOP_SHIFT_SDC=constraints/lfu_top_1ghz/shift.sdc \
	TOP_FLOW_SDC=constraints/lfu_top_1ghz/flow.sdc TOP_CONSTRAINTS=constraints/lfu_top_1ghz \
	TOP_CONFIG=flow/lfu_top_1ghz/config.mk "TOP_CONFIG_FILES=flow/lfu_top/config.mk flow/lfu_top_1ghz/config.mk" \
	TOP_PORT_VIEWS=$(GRADE_PORT_BUILD)/views TOP_PORT_GDS=$(GRADE_PORT_BUILD)/orfs/results/asap7/lfu_port/base/6_final.gds \
	TOP_PORT_REPORT=build/port_1ghz_flow/signoff/report.json \
	TOP_SIGNOFF_CONFIG=signoff/lfu_top_1ghz.toml TOP_SOURCES=signoff/lfu_top_1ghz_sources.toml \
	"TOP_TARGET_ARGS=--level lfu_top_1ghz --overflow-aim 30 --repair-floor classes --repair-aim none \
	--same-pins build/top_flow/final/lfu_top.def" \
	"TOP_PLACE_MORE=flow/lfu_top_1ghz/spares.tcl flow/common/spare_cells.tcl" TOP_SPARE_REACH=24.5 TOP_IMAGE_NAME=lfu_top_1ghz

# Any partition or top rule of the grade, such as port-1ghz-final or
# top-1ghz-signoff
.PHONY: port-1ghz-% top-1ghz-%
port-1ghz-%:
	$(MAKE) --no-print-directory $(GRADE_PORT_VARS) port-$*

top-1ghz-%:
	$(MAKE) --no-print-directory $(GRADE_TOP_VARS) top-$*

# Rules of the grade's views, made only where the 850 MHz folders are in use,
# since the rules above run the grade's own layout rules with its folders
ifeq ($(PORT_BUILD)$(TOP_BUILD),build/lfu_portbuild/top_flow)

# Final layouts of the grade, each brought up to date by its own rules
.PHONY: grade-force
grade-force:

$(GRADE_PORT_BUILD)/final/final.odb: grade-force
	$(MAKE) --no-print-directory port-1ghz-final

$(GRADE_TOP_BUILD)/final/lfu_top.odb: grade-force
	$(MAKE) --no-print-directory top-1ghz-final

$(GRADE_PORT_BUILD)/orfs/results/asap7/lfu_port/base/6_final.gds: $(GRADE_PORT_BUILD)/final/final.odb

# Hand-off views of the grade's two levels, named after them
grade_top_libs = $(call top_flat_libs,$(1)) $(GRADE_PORT_BUILD)/views/lfu_port_$(2).lib

$(eval $(call handoff_level,lfu_port_1ghz,lfu_port,$(GRADE_PORT_BUILD)/final/final.odb,\
  $(GRADE_PORT_BUILD)/orfs/results/asap7/lfu_port/base/6_final.gds,constraints/lfu_port_1ghz,$(HANDOFF)/lfu_port_1ghz,\
  $(call port_libs,SS),$(call port_libs,FF)))

$(eval $(call handoff_level,lfu_top_1ghz,lfu_top,$(GRADE_TOP_BUILD)/final/lfu_top.odb,\
  $(GRADE_TOP_BUILD)/final/lfu_top.gds,constraints/lfu_top_1ghz,$(HANDOFF)/lfu_top_1ghz,\
  $(call grade_top_libs,SS,slow),$(call grade_top_libs,FF,fast)))

handoff: handoff-lfu_port_1ghz handoff-lfu_top_1ghz

endif
