# Late change of the core registers: the top's rules with laypnr on the patched copies of its RTL, and the interface ECO's rules on that top

# Folders, sign-off configurations, IR sources and target checks of the two
# revisions, which the 1 GHz grade and the low-power revision give their own
FIX_TOP_BUILD ?= build/top_fix_flow
ECO_FIX_OUT ?= build/top_eco_fix
FIX_SIGNOFF_CONFIG ?= signoff/lfu_top_fix.toml
ECO_FIX_SIGNOFF_CONFIG ?= signoff/lfu_top_eco_fix.toml
FIX_SOURCES ?= signoff/lfu_top_fix_sources.toml
FIX_TARGET_ARGS ?= --level lfu_top_fix --same-pins build/top_flow/final/lfu_top.def
ECO_FIX_TARGET_ARGS ?= --level lfu_top_eco_fix --same-pins build/top_eco/final/lfu_top.def
FIX_IMAGE_NAME ?= lfu_top_fix
# Hold repair at the end of the route stage: the late change's first route
# left a scan input 1.2 ps short of hold at the slow corner
FIX_HOLD_ECO ?= flow/lfu_top/hold_eco.tcl
ECO_FIX_IMAGE_NAME ?= lfu_top_eco_fix
# A revision that keeps another late change's layout names its build folder
FIX_LAYOUT_FROM ?=

# The top's rules read the patched copies in place of the RTL. The copies'
# own rule takes the RTL that it copies from this make.
FIX_TOP_VARS = TOP_BUILD=$(FIX_TOP_BUILD) "FIX_FROM_RTL=$(FIX_FROM_RTL)" "TOP_RTL=$(FIX_RTL)" \
	TOP_SIGNOFF_CONFIG=$(FIX_SIGNOFF_CONFIG) TOP_SOURCES=$(FIX_SOURCES) "TOP_TARGET_ARGS=$(FIX_TARGET_ARGS)" \
	TOP_IMAGE_NAME=$(FIX_IMAGE_NAME) TOP_HOLD_ECO=$(FIX_HOLD_ECO) $(if $(FIX_LAYOUT_FROM),TOP_LAYOUT_FROM=$(FIX_LAYOUT_FROM))
ECO_FIX_VARS = ECO_BUILD=$(ECO_FIX_OUT) ECO_SIGNOFF_CONFIG=$(ECO_FIX_SIGNOFF_CONFIG) \
	"ECO_TARGET_ARGS=$(ECO_FIX_TARGET_ARGS)" ECO_IMAGE_NAME=$(ECO_FIX_IMAGE_NAME)

# Any top rule of the late change, such as fix-final, fix-flat or
# fix-signoff, and any ECO rule on its top, such as eco-fix-final. The
# patched copies and the design description that sign-off reads are made
# first, in this make.
.PHONY: fix-% eco-fix-%
fix-%: fix-rtl fix-design
	$(MAKE) --no-print-directory $(FIX_TOP_VARS) top-$*

eco-fix-%: fix-rtl fix-design
	$(MAKE) --no-print-directory $(FIX_TOP_VARS) $(ECO_FIX_VARS) eco-$*

# Own checks on the final layouts of both revisions, as on the top and the
# ECO without the change, and the compare points of each against that
# revision, which must be exactly the change's
.PHONY: fix-checks eco-fix-checks
fix-checks: fix-rtl fix-design
	status=0; \
	$(MAKE) --no-print-directory -k $(FIX_TOP_VARS) top-final-targets top-flat scan-shift-top four-state-netlist || status=1; \
	$(MAKE) --no-print-directory fix-points || status=1; \
	exit $$status

eco-fix-checks: fix-rtl fix-design
	status=0; \
	$(MAKE) --no-print-directory -k $(FIX_TOP_VARS) $(ECO_FIX_VARS) eco-targets eco-flat eco-bus-flat eco-equiv \
		eco-scan-shift eco-four-state || status=1; \
	$(MAKE) --no-print-directory fix-points-eco || status=1; \
	exit $$status

# Final layouts of both revisions, each brought up to date by its own
# rules, made only where the base's folders are in use, since the rules
# above run the top's own rules with the late change's folders
ifeq ($(PORT_BUILD)$(TOP_BUILD),build/lfu_portbuild/top_flow)
.PHONY: fix-force
fix-force:

$(FIX_TOP_BUILD)/final/lfu_top.odb: fix-force
	$(MAKE) --no-print-directory fix-final

$(ECO_FIX_OUT)/final/lfu_top.odb: fix-force
	$(MAKE) --no-print-directory eco-fix-final

$(FIX_TOP_BUILD)/final/lfu_top.gds: $(FIX_TOP_BUILD)/final/lfu_top.odb
$(ECO_FIX_OUT)/final/lfu_top.gds: $(ECO_FIX_OUT)/final/lfu_top.odb
endif
