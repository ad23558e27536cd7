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

# The grade's interface ECO and late change, on the grade's own tops, with
# the ECO's budgets scaled to 1.000 ns and its pins held to those of the
# 850 MHz interface revision
GRADE_ECO_BUILD := build/top_1ghz_eco
GRADE_FIX_BUILD := build/top_1ghz_fix
GRADE_FIX_TOP_BUILD := build/top_1ghz_fix_flow
GRADE_ECO_FIX_BUILD := build/top_1ghz_eco_fix
GRADE_ECO_VARS := ECO_BUILD=$(GRADE_ECO_BUILD) ECO_CONSTRAINTS=constraints/lfu_top_1ghz_eco \
	ECO_SIGNOFF_CONFIG=signoff/lfu_top_1ghz_eco.toml ECO_PORT_SDC=constraints/lfu_port_1ghz_eco/func.sdc \
	"ECO_VTS=LVT RVT SLVT" "ECO_BUDGET_ARGS=--eco-budgets 549 502" \
	"ECO_TARGET_ARGS=--level lfu_top_1ghz_eco --same-pins build/top_eco/final/lfu_top.def" ECO_IMAGE_NAME=lfu_top_1ghz_eco
GRADE_FIX_VARS := FIX_BUILD=$(GRADE_FIX_BUILD) FIX_TOP_BUILD=$(GRADE_FIX_TOP_BUILD) ECO_FIX_OUT=$(GRADE_ECO_FIX_BUILD) \
	FIX_SIGNOFF_CONFIG=signoff/lfu_top_1ghz_fix.toml ECO_FIX_SIGNOFF_CONFIG=signoff/lfu_top_1ghz_eco_fix.toml \
	FIX_BASE_DESIGN=designs/lfu_top_1ghz.json FIX_SOURCES=signoff/lfu_top_1ghz_fix_sources.toml \
	"FIX_TARGET_ARGS=--level lfu_top_1ghz_fix --overflow-aim 30 --repair-floor classes --repair-aim none \
	--same-pins build/top_flow/final/lfu_top.def" \
	"ECO_FIX_TARGET_ARGS=--level lfu_top_1ghz_eco_fix --same-pins build/top_eco/final/lfu_top.def" \
	FIX_IMAGE_NAME=lfu_top_1ghz_fix ECO_FIX_IMAGE_NAME=lfu_top_1ghz_eco_fix

# Any partition, top, ECO or late change rule of the grade, such as
# port-1ghz-final, top-1ghz-signoff, eco-1ghz-targets or eco-fix-1ghz-flat
.PHONY: port-1ghz-% top-1ghz-% eco-1ghz-% fix-1ghz-% eco-fix-1ghz-%
port-1ghz-%:
	$(MAKE) --no-print-directory $(GRADE_PORT_VARS) port-$*

top-1ghz-%:
	$(MAKE) --no-print-directory $(GRADE_TOP_VARS) top-$*

eco-1ghz-%:
	$(MAKE) --no-print-directory $(GRADE_TOP_VARS) $(GRADE_ECO_VARS) eco-$*

fix-1ghz-%:
	$(MAKE) --no-print-directory $(GRADE_TOP_VARS) $(GRADE_ECO_VARS) $(GRADE_FIX_VARS) fix-$*

eco-fix-1ghz-%:
	$(MAKE) --no-print-directory $(GRADE_TOP_VARS) $(GRADE_ECO_VARS) $(GRADE_FIX_VARS) eco-fix-$*

# Time the grade's frozen partition alone against the ECO top's scheduler
# budgets, by port group at both corners, and fail on a negative group
GRADE_ECO_PORT_SLACK := $(GRADE_ECO_BUILD)/port_slack
.PHONY: grade-eco-port-slack
grade-eco-port-slack: $(GRADE_PORT_BUILD)/final/final.odb
	mkdir -p $(GRADE_ECO_PORT_SLACK)
	status=0; for corner in slow fast; do \
		libs="$(call top_flat_libs,SS)"; [ $$corner = slow ] || libs="$(call top_flat_libs,FF)"; \
		SLACK_LIBS="$$libs" SLACK_ODB=$(GRADE_PORT_BUILD)/final/final.odb SLACK_SDC=constraints/lfu_port_1ghz_eco/func.sdc \
		SLACK_SPEF=$(GRADE_PORT_BUILD)/views/lfu_port_$$corner.spef SLACK_CORNER=$$corner \
			$(LAYPNR) -threads 1 -exit -no_init flow/lfu_top_1ghz_eco/port_slack.tcl \
			> $(GRADE_ECO_PORT_SLACK)/$$corner.log 2>&1 || status=1; \
		grep -h "^slack:" $(GRADE_ECO_PORT_SLACK)/$$corner.log || { tail -3 $(GRADE_ECO_PORT_SLACK)/$$corner.log; status=1; }; \
		tail -1 $(GRADE_ECO_PORT_SLACK)/$$corner.log | grep -q "^slack: PASS" || status=1; \
	done; exit $$status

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

$(GRADE_ECO_BUILD)/final/lfu_top.odb: grade-force
	$(MAKE) --no-print-directory eco-1ghz-final

$(GRADE_FIX_TOP_BUILD)/final/lfu_top.odb: grade-force
	$(MAKE) --no-print-directory fix-1ghz-final

$(GRADE_ECO_FIX_BUILD)/final/lfu_top.odb: grade-force
	$(MAKE) --no-print-directory eco-fix-1ghz-final

$(GRADE_PORT_BUILD)/orfs/results/asap7/lfu_port/base/6_final.gds: $(GRADE_PORT_BUILD)/final/final.odb

# Hand-off views of the grade's two levels, named after them
grade_top_libs = $(call top_flat_libs,$(1)) $(GRADE_PORT_BUILD)/views/lfu_port_$(2).lib

$(eval $(call handoff_level,lfu_port_1ghz,lfu_port,$(GRADE_PORT_BUILD)/final/final.odb,\
  $(GRADE_PORT_BUILD)/orfs/results/asap7/lfu_port/base/6_final.gds,constraints/lfu_port_1ghz,$(HANDOFF)/lfu_port_1ghz,\
  $(call port_libs,SS),$(call port_libs,FF)))

$(eval $(call handoff_level,lfu_top_1ghz,lfu_top,$(GRADE_TOP_BUILD)/final/lfu_top.odb,\
  $(GRADE_TOP_BUILD)/final/lfu_top.gds,constraints/lfu_top_1ghz,$(HANDOFF)/lfu_top_1ghz,\
  $(call grade_top_libs,SS,slow),$(call grade_top_libs,FF,fast)))

$(eval $(call handoff_level,lfu_top_1ghz_eco,lfu_top,$(GRADE_ECO_BUILD)/final/lfu_top.odb,\
  $(GRADE_ECO_BUILD)/final/lfu_top.gds,constraints/lfu_top_1ghz_eco,$(HANDOFF)/lfu_top_1ghz_eco,\
  $(call grade_top_libs,SS,slow),$(call grade_top_libs,FF,fast)))

$(eval $(call handoff_level,lfu_top_1ghz_fix,lfu_top,$(GRADE_FIX_TOP_BUILD)/final/lfu_top.odb,\
  $(GRADE_FIX_TOP_BUILD)/final/lfu_top.gds,constraints/lfu_top_1ghz,$(HANDOFF)/lfu_top_1ghz_fix,\
  $(call grade_top_libs,SS,slow),$(call grade_top_libs,FF,fast)))

$(eval $(call handoff_level,lfu_top_1ghz_eco_fix,lfu_top,$(GRADE_ECO_FIX_BUILD)/final/lfu_top.odb,\
  $(GRADE_ECO_FIX_BUILD)/final/lfu_top.gds,constraints/lfu_top_1ghz_eco,$(HANDOFF)/lfu_top_1ghz_eco_fix,\
  $(call grade_top_libs,SS,slow),$(call grade_top_libs,FF,fast)))

handoff: handoff-lfu_port_1ghz handoff-lfu_top_1ghz handoff-lfu_top_1ghz_eco handoff-lfu_top_1ghz_fix \
	handoff-lfu_top_1ghz_eco_fix

endif

# Any goals of the grade's revisions in one make, such as
# make grade-run GRADE_GOALS="fix-final eco-fix-final"
.PHONY: grade-run
grade-run:
	$(MAKE) --no-print-directory $(GRADE_TOP_VARS) $(GRADE_ECO_VARS) $(GRADE_FIX_VARS) $(GRADE_GOALS)
